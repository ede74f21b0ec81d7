// ----------------------------------------------------------------------------
// score_buffer.v  Two score banks, read capture and occupancy
// ----------------------------------------------------------------------------

module score_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,
  input  wire        write,
  input  wire        write_bank,
  input  wire [6:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read,
  input  wire        read_bank,
  input  wire [6:0]  read_address,
  output wire [31:0] read_data,
  input  wire        row_open,
  input  wire        row_open_bank,
  input  wire        bank_release,
  input  wire        release_bank,
  output wire [1:0]  bank_busy
);

  reg         reset_q;

  wire        capture_clk;

  wire [1:0]  write_select;
  wire [1:0]  read_select;
  wire [7:0]  bank_address [0:1];
  wire [31:0] bank_data [0:1];

  reg         read_pending;
  reg         read_bank_q;
  reg  [31:0] capture;
  reg  [1:0]  busy_q;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The capture gate hangs directly on clk. A unit gate above it needed the
  // pass's read request, a long path from the pass state, to reach its
  // enable ahead of a clock 360 ps earlier than its registers' clock.
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (reset_q | read_pending),
    .test_enable (test_en),
    .gated_clk   (capture_clk)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  // A row uses at most 128 words, so the upper half of each macro stays
  // unused and the top address bit is tied low.
  assign write_select = {write & write_bank, write & ~write_bank};
  assign read_select  = {read & read_bank, read & ~read_bank};

  assign bank_address[0] = {1'b0, write_select[0] ? write_address : read_address};
  assign bank_address[1] = {1'b0, write_select[1] ? write_address : read_address};

  sram_256x32 u_bank_0 (
    .clk        (clk),
    .enable     (write_select[0] | read_select[0]),
    .write      (write_select[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_data[0])
  );

  sram_256x32 u_bank_1 (
    .clk        (clk),
    .enable     (write_select[1] | read_select[1]),
    .write      (write_select[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_data[1])
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  always @(posedge clk) begin
    if (reset_q) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  always @(posedge clk) begin
    if (read) begin
      read_bank_q <= read_bank;
    end
  end

  always @(posedge capture_clk) begin
    capture <= bank_data[read_bank_q];
  end

  assign read_data = capture;

  // ==========================================================================
  // Bank occupancy
  // ==========================================================================

  always @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 2'b00;
    end else begin
      if (row_open) begin
        busy_q[row_open_bank] <= 1'b1;
      end
      if (bank_release) begin
        busy_q[release_bank] <= 1'b0;
      end
    end
  end

  assign bank_busy = busy_q;

endmodule
