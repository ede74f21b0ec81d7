// ----------------------------------------------------------------------------
// broadcast_stage.v  One register stage for the broadcast bus
// ----------------------------------------------------------------------------

module broadcast_stage (
  input  wire         clk,
  input  wire         test_en,
  input  wire [511:0] in_data,
  input  wire         in_valid,
  output wire [511:0] out_data,
  output wire         out_valid
);

  reg         valid_q;
  reg [511:0] data_q;

  wire        data_clk;

  // The stage takes no part in the core reset, because the bus has no ready
  // and every beat must leave one cycle after it enters. The valid register
  // copies its input in every cycle, so it is known without a reset.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= in_data;
  end

  always @(posedge clk) begin
    valid_q <= in_valid;
  end

  assign out_data  = data_q;
  assign out_valid = valid_q;

endmodule
