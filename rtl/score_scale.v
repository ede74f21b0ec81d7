// ----------------------------------------------------------------------------
// score_scale.v  Lane merge and scaling to fixed-point scores
// ----------------------------------------------------------------------------

module score_scale (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_en,
  input  wire [15:0]  scale,
  input  wire         lane0_valid,
  input  wire [31:0]  lane0_sum,
  input  wire         lane0_nan,
  input  wire [3:0]   lane0_tag,
  input  wire         lane1_valid,
  input  wire [31:0]  lane1_sum,
  input  wire         lane1_nan,
  input  wire [3:0]   lane1_tag,
  output wire         score_valid,
  output wire [15:0]  score,
  output wire [3:0]   score_tag,
  output wire         flag_nan,
  output wire         flag_saturated,
  output wire         flag_index_range
);

  // ==========================================================================
  // Reset and valids
  // ==========================================================================

  reg reset_q;
  reg product_valid;
  reg score_valid_q;

  wire merged_valid;

  assign merged_valid = lane0_valid | lane1_valid;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  always @(posedge clk) begin
    if (reset_q) begin
      product_valid <= 1'b0;
      score_valid_q <= 1'b0;
    end else begin
      product_valid <= merged_valid;
      score_valid_q <= product_valid;
    end
  end

  assign score_valid = score_valid_q;

  // ==========================================================================
  // Product stage: merge, significand product, shift range
  // ==========================================================================

  wire [31:0] merged_sum;
  wire        merged_nan;
  wire [3:0]  merged_tag;

  assign merged_sum = lane0_valid ? lane0_sum : lane1_sum;
  assign merged_nan = lane0_valid ? lane0_nan : lane1_nan;
  assign merged_tag = lane0_valid ? lane0_tag : lane1_tag;

  wire [7:0]  sum_exponent;
  wire [7:0]  scale_exponent;
  wire [23:0] sum_significand;
  wire [8:0]  exponent_total;

  assign sum_exponent    = merged_sum[30:23];
  assign scale_exponent  = scale[14:7];
  assign sum_significand = {1'b1, merged_sum[22:0]};
  assign exponent_total  = {1'b0, sum_exponent} + {1'b0, scale_exponent};

  // Significand product from eight partial products
  wire [255:0] partial_products;
  wire [191:0] partial_level1;
  wire [127:0] partial_level2;
  wire [95:0]  partial_level3;
  wire [63:0]  partial_level4;

  genvar position;

  generate
    for (position = 0; position < 7; position = position + 1) begin : partial
      assign partial_products[32*position+31 : 32*position] = {8'b0, sum_significand & {24{scale[position]}}} << position;
    end
  endgenerate

  assign partial_products[255:224] = {1'b0, sum_significand, 7'b0};

  carry_save_level #(.ROWS(8), .WIDTH(32), .OUTPUT_WIDTH(32)) u_partial_level1 (
    .rows_in  (partial_products),
    .rows_out (partial_level1)
  );

  carry_save_level #(.ROWS(6), .WIDTH(32), .OUTPUT_WIDTH(32)) u_partial_level2 (
    .rows_in  (partial_level1),
    .rows_out (partial_level2)
  );

  carry_save_level #(.ROWS(4), .WIDTH(32), .OUTPUT_WIDTH(32)) u_partial_level3 (
    .rows_in  (partial_level2),
    .rows_out (partial_level3)
  );

  carry_save_level #(.ROWS(3), .WIDTH(32), .OUTPUT_WIDTH(32)) u_partial_level4 (
    .rows_in  (partial_level3),
    .rows_out (partial_level4)
  );

  // Only the low 14 product bits are resolved here. They always lie below
  // the guard bit, so the next stage needs just their carry and whether any
  // is set, and adds the upper 18 bits itself.
  wire [13:0] low_a;
  wire [13:0] low_b;
  wire        low_carry;
  wire [13:0] low_zero;

  assign low_a     = partial_level4[13:0];
  assign low_b     = partial_level4[45:32];
  assign low_carry = low_a > ~low_b;

  // The carry leaves when low_a + low_b >= 2^14, that is low_a > ~low_b.
  // The low sum is zero exactly when each bit pair matches the carry that
  // the pair below gives with zero sum bits, so no adder is waited for.
  assign low_zero = ~(low_a ^ low_b ^ {low_a[12:0] | low_b[12:0], 1'b0});

  // The score is the product shifted right by 276 - exponent_total. Only
  // shifts of 15 to 32 need the shifter. A smaller shift overflows for any
  // significand, because the product is at least 2^30, and a larger one
  // leaves nothing, guard bit included.
  wire       shift_overflow;
  wire       shift_vanish;
  wire       operand_zero;
  wire [4:0] shift_offset;

  assign shift_overflow = exponent_total >= 9'd262;
  assign shift_vanish   = exponent_total <= 9'd243;
  assign operand_zero   = ~|sum_exponent | ~|scale_exponent;

  // Shift minus 15, the low five bits of 261 - exponent_total
  assign shift_offset = 5'd5 - exponent_total[4:0];

  wire       product_clk;
  reg [17:0] product_high_sum;
  reg [17:0] product_high_carry;
  reg        product_low_carry;
  reg        product_low_sticky;
  reg [4:0]  product_shift;
  reg        product_overflow;
  reg        product_zero;
  reg        product_sign;
  reg        product_nan;
  reg [3:0]  product_tag;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (merged_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product_high_sum   <= partial_level4[31:14];
    product_high_carry <= partial_level4[63:46];
    product_low_carry  <= low_carry;
    product_low_sticky <= ~&low_zero;
    product_shift      <= shift_offset;
    product_overflow   <= shift_overflow;
    product_zero       <= operand_zero | shift_vanish;
    product_sign       <= merged_sum[31] ^ scale[15];
    product_nan        <= merged_nan;
    product_tag        <= merged_tag;
  end

  // ==========================================================================
  // Score stage: round, saturate, force
  // ==========================================================================

  // Product bits 31:14, of which bit product_shift is the guard bit, with the
  // kept bits above it and sticky bits below
  wire [17:0] product_high;
  wire [17:0] shifted;
  wire [16:0] below_guard;
  wire        guard;
  wire        sticky;
  wire [16:0] kept;
  wire        increment;

  assign product_high = product_high_sum + product_high_carry + {17'b0, product_low_carry};
  assign shifted      = product_high >> product_shift;
  assign below_guard  = ~(17'h1FFFF << product_shift);
  assign guard        = shifted[0];
  assign kept         = shifted[17:1];
  assign sticky       = product_low_sticky | (|(product_high[16:0] & below_guard));
  assign increment    = guard & (sticky | kept[0]);

  // Both signs and both rounding outcomes are formed at once
  wire [15:0] positive_value;
  wire [15:0] negative_value;
  wire        positive_saturate;
  wire        negative_saturate;
  wire        saturate;
  wire        forced;
  reg  [15:0] score_next;

  assign positive_value    = increment ? kept[15:0] + 16'd1 : kept[15:0];
  assign negative_value    = increment ? ~kept[15:0] : ~kept[15:0] + 16'd1;
  assign positive_saturate = ~product_sign & (product_overflow | kept[16] | kept[15] | (increment & (&kept[14:0])));
  assign negative_saturate = product_sign & (product_overflow | kept[16] | (kept[15] & (increment | (|kept[14:0]))));
  assign saturate          = ~product_zero & (positive_saturate | negative_saturate);
  assign forced            = product_nan | product_tag[3];

  always @(*) begin
    if (forced) begin
      score_next = 16'h8000;
    end else if (product_zero) begin
      score_next = 16'h0000;
    end else if (positive_saturate) begin
      score_next = 16'h7FFF;
    end else if (negative_saturate) begin
      score_next = 16'h8000;
    end else if (product_sign) begin
      score_next = negative_value;
    end else begin
      score_next = positive_value;
    end
  end

  wire       score_clk;
  reg [15:0] score_q;
  reg [3:0]  score_tag_q;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (product_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (score_clk)
  );

  always @(posedge score_clk) begin
    score_q     <= score_next;
    score_tag_q <= product_tag;
  end

  assign score     = score_q;
  assign score_tag = score_tag_q;

  // ==========================================================================
  // Flags
  // ==========================================================================

  // An index error takes precedence over NaN, because the key read for an
  // index beyond the head may be stale or never written.
  reg flag_nan_q;
  reg flag_saturated_q;
  reg flag_index_range_q;

  always @(posedge clk) begin
    if (reset_q) begin
      flag_nan_q         <= 1'b0;
      flag_saturated_q   <= 1'b0;
      flag_index_range_q <= 1'b0;
    end else begin
      flag_nan_q         <= product_valid & product_nan & ~product_tag[3];
      flag_saturated_q   <= product_valid & saturate & ~forced;
      flag_index_range_q <= product_valid & product_tag[3];
    end
  end

  assign flag_nan         = flag_nan_q;
  assign flag_saturated   = flag_saturated_q;
  assign flag_index_range = flag_index_range_q;

endmodule
