// ----------------------------------------------------------------------------
// population_count.v  Number of set bits in a 32-bit word
// ----------------------------------------------------------------------------

module population_count (
  input  wire [31:0] value,
  output wire [5:0]  count
);

  wire [31:0] pairs;
  wire [23:0] nibbles;
  wire [15:0] bytes;
  wire [9:0]  halves;

  genvar index;

  generate
    for (index = 0; index < 16; index = index + 1) begin : pair
      assign pairs[2*index+1 : 2*index] = {1'b0, value[2*index]} + {1'b0, value[2*index+1]};
    end

    for (index = 0; index < 8; index = index + 1) begin : nibble
      assign nibbles[3*index+2 : 3*index] = {1'b0, pairs[4*index+1 : 4*index]} + {1'b0, pairs[4*index+3 : 4*index+2]};
    end

    for (index = 0; index < 4; index = index + 1) begin : byte_sum
      assign bytes[4*index+3 : 4*index] = {1'b0, nibbles[6*index+2 : 6*index]} + {1'b0, nibbles[6*index+5 : 6*index+3]};
    end

    for (index = 0; index < 2; index = index + 1) begin : half
      assign halves[5*index+4 : 5*index] = {1'b0, bytes[8*index+3 : 8*index]} + {1'b0, bytes[8*index+7 : 8*index+4]};
    end
  endgenerate

  assign count = {1'b0, halves[4:0]} + {1'b0, halves[9:5]};

endmodule
