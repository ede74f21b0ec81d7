// ----------------------------------------------------------------------------
// trailing_zeros.v  Count of trailing zero bits of a 16-bit value
// ----------------------------------------------------------------------------

module trailing_zeros (
  input  wire [15:0] value,
  output reg  [4:0]  count
);

  integer position;

  // 16 for a zero value
  always @(*) begin
    count = 5'd16;
    for (position = 15; position >= 0; position = position - 1) begin
      if (value[position]) begin
        count = position[4:0];
      end
    end
  end

endmodule
