// ----------------------------------------------------------------------------
// shift_select.v  Compare of a score against a maximum
// ----------------------------------------------------------------------------

module shift_select (
  input  wire [7:0] integer_part,
  input  wire [7:0] maximum,
  output wire       rise,
  output wire [4:0] shift
);

  wire [8:0] difference;
  wire [7:0] negated;

  // signed integer parts, difference in 9 bits
  assign difference = {integer_part[7], integer_part} - {maximum[7], maximum};
  assign negated    = maximum - integer_part;

  assign rise = ~difference[8] & (|difference[7:0]);

  // A rise shifts the 24-bit sum and any other score shifts its 16-bit
  // term. Amounts beyond the width are clamped to it, which gives zero.
  assign shift = rise ? ((difference[7:0] > 8'd24) ? 5'd24 : difference[4:0])
                      : ((negated > 8'd16) ? 5'd16 : negated[4:0]);

endmodule
