// ----------------------------------------------------------------------------
// row_entry.v  One finished row waiting for its pass
// ----------------------------------------------------------------------------

module row_entry (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_en,
  input  wire        row_load,
  input  wire [7:0]  row_max,
  input  wire [23:0] row_sum,
  input  wire [8:0]  row_length,
  input  wire        inverse_load,
  input  wire [15:0] inverse,
  input  wire [7:0]  exponent_base,
  output wire [7:0]  maximum,
  output wire [23:0] sum,
  output wire [6:0]  last_word,
  output wire        odd_length,
  output wire [15:0] row_inverse,
  output wire [7:0]  row_exponent_base
);

  wire        row_clk;
  wire        inverse_clk;
  wire [8:0]  last_position;

  reg  [7:0]  max_q;
  reg  [23:0] sum_q;
  reg  [6:0]  last_word_q;
  reg         odd_q;
  reg  [15:0] inverse_q;
  reg  [7:0]  base_q;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (reset | row_load),
    .test_enable (test_en),
    .gated_clk   (row_clk)
  );

  clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (reset | inverse_load),
    .test_enable (test_en),
    .gated_clk   (inverse_clk)
  );

  // row statistics
  assign last_position = row_length - 9'd1;

  always @(posedge row_clk) begin
    max_q       <= row_max;
    sum_q       <= row_sum;
    last_word_q <= last_position[7:1];
    odd_q       <= row_length[0];
  end

  // reciprocal
  always @(posedge inverse_clk) begin
    inverse_q <= inverse;
    base_q    <= exponent_base;
  end

  assign maximum           = max_q;
  assign sum               = sum_q;
  assign last_word         = last_word_q;
  assign odd_length        = odd_q;
  assign row_inverse       = inverse_q;
  assign row_exponent_base = base_q;

endmodule
