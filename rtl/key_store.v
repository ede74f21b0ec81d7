// ----------------------------------------------------------------------------
// key_store.v  Key macros and read capture of one lane
// ----------------------------------------------------------------------------

module key_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_en,
  input  wire         read_enable,
  input  wire [7:0]   read_address,
  input  wire         write_enable,
  input  wire         write_half,
  input  wire [7:0]   write_address,
  input  wire [255:0] write_data,
  output wire [511:0] read_data
);

  // ==========================================================================
  // Reset and read request
  // ==========================================================================

  reg reset_q;
  reg read_request;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      read_request <= 1'b0;
    end else begin
      read_request <= read_enable;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  wire [7:0]   address;
  wire         enable_low;
  wire         enable_high;
  wire [255:0] macro_data_low;
  wire [255:0] macro_data_high;

  assign address     = write_enable ? write_address : read_address;
  assign enable_low  = read_enable | (write_enable & ~write_half);
  assign enable_high = read_enable | (write_enable & write_half);

  sram_256x256 u_half_0 (
    .clk        (clk),
    .enable     (enable_low),
    .write      (write_enable),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data_low)
  );

  sram_256x256 u_half_1 (
    .clk        (clk),
    .enable     (enable_high),
    .write      (write_enable),
    .address    (address),
    .write_data (write_data),
    .read_data  (macro_data_high)
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  wire        capture_clk;
  reg [511:0] capture;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_request | reset_q),
    .test_enable (test_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    capture <= {macro_data_high, macro_data_low};
  end

  assign read_data = capture;

endmodule
