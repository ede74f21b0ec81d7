// ----------------------------------------------------------------------------
// exponent_maximum.v  Largest of 64 product exponents, by digits
// ----------------------------------------------------------------------------

// A compare-and-select tree is six comparator levels deep and misses the
// cycle, so the maximum is found by digits. The upper digit (bits 4:2) of
// every exponent votes as a thermometer code, and the code of the largest
// upper digit is broadcast back. The exponents that share it vote on the
// lower digit (bits 1:0), and the votes are ORed within groups of four. The
// caller ORs the sixteen groups and encodes the lower digit in the next
// stage, which keeps the last 64-input OR out of this one.
module exponent_maximum (
  input  wire [319:0] exponents,
  output wire [2:0]   upper_max,
  output wire [47:0]  lower_votes
);

  genvar element;
  genvar level;
  genvar group;

  // Upper digit
  wire [447:0] upper_votes;
  wire [6:0]   upper_any;

  generate
    for (element = 0; element < 64; element = element + 1) begin : upper_vote
      wire [2:0] upper;

      assign upper = exponents[5*element+4 : 5*element+2];

      for (level = 0; level < 7; level = level + 1) begin : threshold
        assign upper_votes[64*level+element] = upper > level;
      end
    end

    for (level = 0; level < 7; level = level + 1) begin : upper_collect
      assign upper_any[level] = |upper_votes[64*level+63 : 64*level];
    end
  endgenerate

  assign upper_max[2] = upper_any[3];
  assign upper_max[1] = (upper_any[1] & ~upper_any[3]) | upper_any[5];
  assign upper_max[0] = (upper_any[0] & ~upper_any[1]) | (upper_any[2] & ~upper_any[3]) | (upper_any[4] & ~upper_any[5]) | upper_any[6];

  // Lower digit votes of the exponents with the largest upper digit
  wire [191:0] element_votes;

  generate
    for (element = 0; element < 64; element = element + 1) begin : lower_vote
      wire [1:0] lower;
      wire [6:0] thresholds;
      wire       leading;

      // An upper digit that passes every threshold the maximum passes is
      // the maximum, so the binary encoding stays off this path.
      for (level = 0; level < 7; level = level + 1) begin : threshold_select
        assign thresholds[level] = upper_votes[64*level+element];
      end

      assign lower   = exponents[5*element+1 : 5*element];
      assign leading = &(thresholds | ~upper_any);

      for (level = 0; level < 3; level = level + 1) begin : threshold
        assign element_votes[64*level+element] = leading & (lower > level);
      end
    end

    for (level = 0; level < 3; level = level + 1) begin : lower_collect
      for (group = 0; group < 16; group = group + 1) begin : group_or
        assign lower_votes[16*level+group] = |element_votes[64*level+4*group+3 : 64*level+4*group];
      end
    end
  endgenerate

endmodule
