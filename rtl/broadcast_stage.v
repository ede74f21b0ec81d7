// ----------------------------------------------------------------------------
// broadcast_stage.v  One register stage for the broadcast bus
// ----------------------------------------------------------------------------

module broadcast_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_en,
  input  wire [511:0] in_data,
  input  wire         in_valid,
  output wire [511:0] out_data,
  output wire         out_valid
);

  reg         reset_q;
  reg         valid_q;
  reg [511:0] data_q;

  wire        data_clk;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // The data gate is enabled by the port valid alone. The data register has
  // no reset, and loading it during a reset would change bcast_out_data in a
  // cycle without a valid beat.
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
    if (reset_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  assign out_data  = data_q;
  assign out_valid = valid_q;

endmodule
