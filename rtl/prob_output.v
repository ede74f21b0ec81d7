// ----------------------------------------------------------------------------
// prob_output.v  Output beat FIFO and probability port registers
// ----------------------------------------------------------------------------

module prob_output (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  input  wire [3:0]  beat_keep,
  input  wire        beat_last,
  input  wire [39:0] beat_stats,
  output wire [3:0]  fifo_free,
  output wire        backlog,
  output wire        prob_valid,
  output wire [63:0] prob_data,
  output wire [3:0]  prob_keep,
  output wire        prob_last,
  output wire [39:0] prob_stats,
  input  wire        prob_ready
);

  // Four entries let a pass run at one beat every two cycles without a
  // stop, because at most two beats are in the pass pipeline and a new read
  // may complete one more. The port register holds a further beat.
  localparam [3:0] DEPTH = 4'd4;

  reg          reset_q;

  wire         unit_clk;
  wire         port_clk;
  wire [3:0]   entry_clk;

  wire [108:0] beat;
  wire [3:0]   write_select;
  wire [108:0] entry [0:DEPTH-1];

  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [3:0]   free_q;

  reg          port_valid;
  reg  [108:0] port_beat;

  wire         stored;
  wire         port_open;
  wire         bypass;
  wire         push;
  wire         pop;
  wire         port_load;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Flow
  // ==========================================================================

  assign beat = {beat_stats, beat_last, beat_keep, beat_data};

  assign stored    = free_q != DEPTH;
  assign port_open = ~port_valid | prob_ready;
  assign bypass    = ~stored & port_open;
  assign push      = beat_valid & ~bypass;
  assign pop       = stored & port_open;
  assign port_load = port_open & (stored | beat_valid);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The port register is full whenever an entry is stored, so nothing moves
  // while both the port and the input are idle.
  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset_q | beat_valid | port_valid),
    .test_enable (test_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_port_gate (
    .clk         (unit_clk),
    .enable      (reset_q | port_load),
    .test_enable (test_en),
    .gated_clk   (port_clk)
  );

  // ==========================================================================
  // Entries
  // ==========================================================================

  assign write_select = push ? (4'b0001 << tail) : 4'b0000;

  genvar index;

  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg [108:0] entry_q;

      clock_gate u_entry_gate (
        .clk         (unit_clk),
        .enable      (reset_q | write_select[index]),
        .test_enable (test_en),
        .gated_clk   (entry_clk[index])
      );

      always @(posedge entry_clk[index]) begin
        entry_q <= beat;
      end

      assign entry[index] = entry_q;
    end
  endgenerate

  // ==========================================================================
  // Pointers and free count
  // ==========================================================================

  always @(posedge unit_clk) begin
    if (reset_q) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      free_q <= DEPTH;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      if (push & ~pop) begin
        free_q <= free_q - 4'd1;
      end else if (pop & ~push) begin
        free_q <= free_q + 4'd1;
      end
    end
  end

  assign fifo_free = free_q;
  assign backlog   = stored;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always @(posedge unit_clk) begin
    if (reset_q) begin
      port_valid <= 1'b0;
    end else if (port_open) begin
      port_valid <= stored | beat_valid;
    end
  end

  always @(posedge port_clk) begin
    port_beat <= stored ? entry[head] : beat;
  end

  assign prob_valid = port_valid;
  assign prob_data  = port_beat[63:0];
  assign prob_keep  = port_beat[67:64];
  assign prob_last  = port_beat[68];
  assign prob_stats = port_beat[108:69];

endmodule
