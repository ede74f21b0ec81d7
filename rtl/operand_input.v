// ----------------------------------------------------------------------------
// operand_input.v  Operand port, key and query writes, active values
// ----------------------------------------------------------------------------

module operand_input (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_en,

  input  wire [255:0] op_data,
  input  wire         op_valid,
  output wire         op_ready,
  input  wire         op_key,
  input  wire         op_half,
  input  wire         op_head,
  input  wire [7:0]   op_token,

  input  wire [15:0]  register_scale,
  input  wire [8:0]   register_length,
  output wire [15:0]  active_scale,
  output wire [8:0]   active_length,

  input  wire [1:0]   lane0_query_busy,
  input  wire [1:0]   lane1_query_busy,
  input  wire         issuing,
  input  wire         row_issued,
  output wire         query_complete,

  output wire         key_write,
  output wire         query_write,
  output wire         query_slot,
  output wire         write_half,
  output wire [7:0]   write_address,
  output wire [255:0] write_data
);

  // An index is in the lanes and the scale stage for LANE_LATENCY + 2 cycles
  // after its issue. The counter reaches 0 in the 11th cycle after the last
  // issue, so a key write or a new active scale never meets an old index.
  localparam       LANE_LATENCY = 9;
  localparam [3:0] DRAIN_CYCLES = LANE_LATENCY + 1;

  reg          reset_q;

  // skid entries
  reg  [255:0] entry0_data;
  reg  [7:0]   entry0_token;
  reg          entry0_key;
  reg          entry0_half;
  reg          entry0_head;
  reg  [15:0]  entry0_scale;
  reg  [8:0]   entry0_length;
  reg  [255:0] entry1_data;
  reg  [7:0]   entry1_token;
  reg          entry1_key;
  reg          entry1_half;
  reg          entry1_head;
  reg  [15:0]  entry1_scale;
  reg  [8:0]   entry1_length;
  reg          write_pointer;
  reg          read_pointer;
  reg  [1:0]   occupancy;
  reg          ready_q;

  // active values
  reg  [15:0]  active_scale_q;
  reg  [8:0]   active_length_q;

  // query and drain tracking
  reg          query_parity;
  reg  [1:0]   pending;
  reg          finish_q;
  reg  [3:0]   drain;
  reg          complete_q;

  // write stage
  reg          key_write_q;
  reg          query_write_q;
  reg          slot_q;
  reg          half_q;
  reg  [7:0]   address_q;
  reg  [255:0] data_q;

  wire         entry0_clk;
  wire         entry1_clk;
  wire         active_clk;
  wire         write_clk;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  wire accept = op_valid & ready_q;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((accept & ~write_pointer) | reset_q),
    .test_enable (test_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((accept & write_pointer) | reset_q),
    .test_enable (test_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_data  <= op_data;
    entry0_token <= op_token;
    entry0_key   <= op_key;
    entry0_half  <= op_half;
    entry0_head  <= op_head;
    entry0_scale  <= register_scale;
    entry0_length <= register_length;
  end

  always @(posedge entry1_clk) begin
    entry1_data  <= op_data;
    entry1_token <= op_token;
    entry1_key   <= op_key;
    entry1_half  <= op_half;
    entry1_head  <= op_head;
    entry1_scale  <= register_scale;
    entry1_length <= register_length;
  end

  // ==========================================================================
  // Head of the skid
  // ==========================================================================

  wire         occupied   = ~reset_q & (occupancy != 2'd0);
  wire         head_key   = read_pointer ? entry1_key : entry0_key;
  wire         head_half  = read_pointer ? entry1_half : entry0_half;
  wire         head_first = read_pointer ? entry1_head : entry0_head;
  wire [7:0]   head_token = read_pointer ? entry1_token : entry0_token;
  wire [255:0] head_data  = read_pointer ? entry1_data : entry0_data;
  wire [15:0]  head_scale  = read_pointer ? entry1_scale : entry0_scale;
  wire [8:0]   head_length = read_pointer ? entry1_length : entry0_length;
  wire [1:0]   slot_busy  = lane0_query_busy | lane1_query_busy;

  wire key_go     = occupied & head_key & (pending == 2'd0) & (drain == 4'd0);
  wire query_go   = occupied & ~head_key & (pending != 2'd2) & ~slot_busy[query_parity];
  wire go         = key_go | query_go;
  wire query_done = query_go & head_half;

  wire [1:0] occupancy_next = occupancy + {1'b0, accept} - {1'b0, go};

  always @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      occupancy     <= 2'd0;
      ready_q       <= 1'b0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (go) begin
        read_pointer <= ~read_pointer;
      end
      occupancy <= occupancy_next;
      ready_q   <= occupancy_next != 2'd2;
    end
  end

  // ==========================================================================
  // Query slots and drain
  // ==========================================================================

  // A query waits in the skid while the row two earlier still has indices to
  // issue. The walker's last-issue pulse is registered here once more, so the
  // lanes' registered busy flags are already up when pending drops.
  always @(posedge clk) begin
    if (reset_q) begin
      query_parity <= 1'b0;
      pending      <= 2'd0;
      finish_q     <= 1'b0;
      complete_q   <= 1'b0;
      drain        <= 4'd0;
    end else begin
      finish_q   <= row_issued;
      complete_q <= query_done;
      if (query_done) begin
        query_parity <= ~query_parity;
      end
      pending <= pending + {1'b0, query_done} - {1'b0, finish_q};
      if (issuing) begin
        drain <= DRAIN_CYCLES;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  // ==========================================================================
  // Active scale and length
  // ==========================================================================

  // These registers keep their values through a core reset, so the reset is
  // left out of their gate enable.
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (key_go & head_first),
    .test_enable (test_en),
    .gated_clk   (active_clk)
  );

  always @(posedge active_clk) begin
    active_scale_q  <= head_scale;
    active_length_q <= head_length;
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (go | reset_q),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    slot_q    <= query_parity;
    half_q    <= head_half;
    address_q <= head_token;
    data_q    <= head_data;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      key_write_q   <= 1'b0;
      query_write_q <= 1'b0;
    end else begin
      key_write_q   <= key_go;
      query_write_q <= query_go;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign op_ready       = ready_q;
  assign active_scale   = active_scale_q;
  assign active_length  = active_length_q;
  assign query_complete = complete_q;
  assign key_write      = key_write_q;
  assign query_write    = query_write_q;
  assign query_slot     = slot_q;
  assign write_half     = half_q;
  assign write_address  = address_q;
  assign write_data     = data_q;

endmodule
