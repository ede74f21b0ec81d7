// ----------------------------------------------------------------------------
// bf16_round.v  Nearest-even BF16 rounding of a probability
// ----------------------------------------------------------------------------

module bf16_round (
  input  wire [10:0] product_top,
  input  wire [2:0]  sticky,
  input  wire        zero,
  input  wire [7:0]  exponent_base,
  output wire [15:0] value
);

  wire [7:0]  significand [0:2];
  wire [6:0]  fraction [0:2];
  wire [7:0]  exponent [0:2];
  wire [1:0]  lead;

  // The product arrives pre-shifted, with its leading one at bit 29, 30 or
  // 31 unless it is zero, and only its bits 31 to 21 are passed in. The
  // sticky bits below the guard bit come from trailing-zero counts, and the
  // shift is already folded into exponent_base. All three positions are
  // rounded at once and the leading one picks one of them at the end, which
  // keeps the normalize step off the carry path.
  assign significand[0] = product_top[8:1];
  assign significand[1] = product_top[9:2];
  assign significand[2] = product_top[10:3];

  genvar position;
  genvar bit_index;

  generate
    for (position = 0; position < 3; position = position + 1) begin : g_round
      localparam [7:0] OFFSET = position;

      wire       round_up;
      wire       overflow;
      wire [6:0] carry;

      assign round_up = product_top[position] & (sticky[position] | significand[position][0]);

      // The increment is written as a prefix of ones, not as an adder, so it
      // is not mapped to a ripple chain of half adders.
      assign carry[0] = round_up;

      for (bit_index = 1; bit_index < 7; bit_index = bit_index + 1) begin : g_carry
        assign carry[bit_index] = round_up & (&significand[position][bit_index-1:0]);
      end

      assign overflow = round_up & (&significand[position]);

      assign fraction[position] = significand[position][6:0] ^ carry[6:0];
      assign exponent[position] = overflow ? exponent_base + OFFSET + 8'd1 : exponent_base + OFFSET;
    end
  endgenerate

  // select and pack
  assign lead  = product_top[10] ? 2'd2 : (product_top[9] ? 2'd1 : 2'd0);
  assign value = zero ? 16'd0 : {1'b0, exponent[lead], fraction[lead]};

endmodule
