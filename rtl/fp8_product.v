// ----------------------------------------------------------------------------
// fp8_product.v  Significand product of two E4M3 elements
// ----------------------------------------------------------------------------

// The product leaves shifted left by the lower digit of its exponent, so
// that the aligner only handles whole digits (see product_align).
module fp8_product (
  input  wire [7:0]  query_element,
  input  wire [7:0]  key_element,
  input  wire [1:0]  exponent_low,
  output wire [10:0] product,
  output wire        negative
);

  wire [3:0] query_significand;
  wire [3:0] key_significand;
  wire [7:0] significand;

  assign query_significand = {|query_element[6:3], query_element[2:0]};
  assign key_significand   = {|key_element[6:3], key_element[2:0]};
  assign significand       = query_significand * key_significand;

  assign product  = {3'b000, significand} << exponent_low;
  assign negative = query_element[7] ^ key_element[7];

endmodule
