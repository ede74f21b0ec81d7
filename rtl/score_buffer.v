// ----------------------------------------------------------------------------
// score_buffer.v  Four score buffers, read capture and occupancy
// ----------------------------------------------------------------------------

module score_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,
  input  wire        write,
  input  wire        write_last,
  input  wire        write_bank,
  input  wire [6:0]  write_address,
  input  wire [31:0] write_data,
  input  wire        read,
  input  wire [1:0]  read_buffer,
  input  wire [6:0]  read_address,
  output wire [31:0] read_data,
  input  wire        row_open,
  input  wire [1:0]  row_open_buffer,
  input  wire        buffer_release,
  input  wire [1:0]  release_buffer,
  output wire [3:0]  buffer_busy
);

  reg         reset_q;

  wire        capture_clk;

  wire [1:0]  write_select;
  wire [1:0]  read_select;
  wire [7:0]  bank_address [0:1];
  wire [31:0] bank_data [0:1];

  reg  [1:0]  write_half;
  reg         read_pending;
  reg         read_bank_q;
  reg  [31:0] capture;
  reg  [3:0]  busy_q;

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

  // Buffer b of four is half b[1] of bank b[0], and row r uses buffer
  // r mod 4. The writes of a bank change half after each row's last word,
  // so they follow the same order without a row number.
  always @(posedge clk) begin
    if (reset_q) begin
      write_half <= 2'b00;
    end else if (write & write_last) begin
      write_half[write_bank] <= ~write_half[write_bank];
    end
  end

  assign write_select = {write & write_bank, write & ~write_bank};
  assign read_select  = {read & read_buffer[0], read & ~read_buffer[0]};

  assign bank_address[0] = write_select[0] ? {write_half[0], write_address} : {read_buffer[1], read_address};
  assign bank_address[1] = write_select[1] ? {write_half[1], write_address} : {read_buffer[1], read_address};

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
      read_bank_q <= read_buffer[0];
    end
  end

  always @(posedge capture_clk) begin
    capture <= bank_data[read_bank_q];
  end

  assign read_data = capture;

  // ==========================================================================
  // Buffer occupancy
  // ==========================================================================

  always @(posedge clk) begin
    if (reset_q) begin
      busy_q <= 4'b0000;
    end else begin
      if (row_open) begin
        busy_q[row_open_buffer] <= 1'b1;
      end
      if (buffer_release) begin
        busy_q[release_buffer] <= 1'b0;
      end
    end
  end

  assign buffer_busy = busy_q;

endmodule
