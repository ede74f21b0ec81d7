// ----------------------------------------------------------------------------
// clock_unit.v  Register clock gate and reset synchronizers
// ----------------------------------------------------------------------------

module clock_unit (
  input  wire clk,
  input  wire axi_phase,
  input  wire rst_n,
  input  wire axi_rst_n,
  input  wire test_mode,
  output wire axi_clk,
  output wire core_reset,
  output wire axi_reset
);

  wire core_reset_n;
  wire axi_reset_n;

  // register clock
  clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign axi_reset  = ~axi_reset_n;

endmodule
