// ----------------------------------------------------------------------------
// leading_zero_count.v  Leading zeros of a 32-bit word
// ----------------------------------------------------------------------------

// The leading one is marked through a prefix OR from the top and its position
// is encoded by OR trees, which keeps the count a few gates deep instead of
// a chain of halving steps. A zero word gives 0, so the caller flags zero on
// its own.
module leading_zero_count (
  input  wire [31:0] value,
  output wire [4:0]  count
);

  wire [31:0] above;
  wire [31:0] leading;

  genvar position;
  genvar bit_index;

  generate
    for (position = 0; position < 31; position = position + 1) begin : prefix
      assign above[position] = |value[31:position+1];
    end
  endgenerate

  assign above[31] = 1'b0;
  assign leading   = value & ~above;

  // Bit k of the count collects the positions whose count 31 - position has
  // bit k set.
  generate
    for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : encode
      wire [31:0] selected;

      for (position = 0; position < 32; position = position + 1) begin : select
        localparam [4:0] ZEROS = 31 - position;

        assign selected[position] = leading[position] & ZEROS[bit_index];
      end

      assign count[bit_index] = |selected;
    end
  endgenerate

endmodule
