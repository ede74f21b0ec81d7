// ----------------------------------------------------------------------------
// dot_lane.v  FP8 dot product of one key
// ----------------------------------------------------------------------------

module dot_lane (
  input  wire         clk,
  input  wire         rst,
  input  wire         test_en,
  input  wire         query_write,
  input  wire         query_slot,
  input  wire         query_half,
  input  wire [255:0] query_data,
  input  wire         issue_valid,
  input  wire [3:0]   issue_tag,
  input  wire [511:0] key_data,
  output wire         sum_valid,
  output wire [31:0]  sum_fp32,
  output wire         sum_nan,
  output wire [3:0]   sum_tag,
  output wire [1:0]   query_busy
);

  localparam LANE_LATENCY = 9;

  genvar element;
  genvar row;

  // ==========================================================================
  // Reset, valids and unit gate
  // ==========================================================================

  reg                  reset_q;
  reg [LANE_LATENCY:1] stage_valid;
  wire                 lane_clk;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (issue_valid | (|stage_valid) | reset_q),
    .test_enable (test_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk) begin
    if (reset_q) begin
      stage_valid <= {LANE_LATENCY{1'b0}};
    end else begin
      stage_valid <= {stage_valid[LANE_LATENCY-1:1], issue_valid};
    end
  end

  // Stage names by cycle after issue
  wire read_valid;
  wire exponent_valid;
  wire multiply_high_valid;
  wire align_high_valid;
  wire tree_high_valid;
  wire add_valid;
  wire normalize_valid;
  wire round_valid;

  assign read_valid          = stage_valid[1];
  assign exponent_valid      = stage_valid[2];
  assign multiply_high_valid = stage_valid[3];
  assign align_high_valid    = stage_valid[4];
  assign tree_high_valid     = stage_valid[5];
  assign add_valid           = stage_valid[6];
  assign normalize_valid     = stage_valid[7];
  assign round_valid         = stage_valid[8];
  assign sum_valid           = stage_valid[9];

  // ==========================================================================
  // Tag and query occupancy
  // ==========================================================================

  reg [3:0] read_tag;
  reg [3:0] exponent_tag;
  reg [1:0] busy;

  always @(posedge lane_clk) begin
    if (issue_valid) begin
      read_tag <= issue_tag;
    end
  end

  // The tag stays for two cycles, so it also selects the query of half B
  always @(posedge lane_clk) begin
    if (read_valid) begin
      exponent_tag <= read_tag;
    end
  end

  // A slot stays busy until its index has left the half B multipliers
  wire [1:0] issue_slot;
  wire [1:0] read_slot;
  wire [1:0] exponent_slot;

  assign issue_slot    = {issue_valid & issue_tag[2], issue_valid & ~issue_tag[2]};
  assign read_slot     = {read_valid & read_tag[2], read_valid & ~read_tag[2]};
  assign exponent_slot = {exponent_valid & exponent_tag[2], exponent_valid & ~exponent_tag[2]};

  always @(posedge lane_clk) begin
    if (reset_q) begin
      busy <= 2'b00;
    end else begin
      busy <= issue_slot | read_slot | exponent_slot;
    end
  end

  assign query_busy = busy;

  // ==========================================================================
  // Query registers
  // ==========================================================================

  wire        query_clk;
  wire [3:0]  half_slot_write;
  wire [3:0]  half_slot_clk;
  wire [31:0] query_element_nan;
  wire        query_data_nan;

  clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_write | reset_q),
    .test_enable (test_en),
    .gated_clk   (query_clk)
  );

  assign half_slot_write[0] = query_write & ~query_slot & ~query_half;
  assign half_slot_write[1] = query_write & ~query_slot & query_half;
  assign half_slot_write[2] = query_write & query_slot & ~query_half;
  assign half_slot_write[3] = query_write & query_slot & query_half;

  clock_gate u_slot0_low_gate (
    .clk         (query_clk),
    .enable      (half_slot_write[0] | reset_q),
    .test_enable (test_en),
    .gated_clk   (half_slot_clk[0])
  );

  clock_gate u_slot0_high_gate (
    .clk         (query_clk),
    .enable      (half_slot_write[1] | reset_q),
    .test_enable (test_en),
    .gated_clk   (half_slot_clk[1])
  );

  clock_gate u_slot1_low_gate (
    .clk         (query_clk),
    .enable      (half_slot_write[2] | reset_q),
    .test_enable (test_en),
    .gated_clk   (half_slot_clk[2])
  );

  clock_gate u_slot1_high_gate (
    .clk         (query_clk),
    .enable      (half_slot_write[3] | reset_q),
    .test_enable (test_en),
    .gated_clk   (half_slot_clk[3])
  );

  // NaN flag of each half, kept beside its elements
  generate
    for (element = 0; element < 32; element = element + 1) begin : query_nan_detect
      assign query_element_nan[element] = &query_data[8*element+6 : 8*element];
    end
  endgenerate

  assign query_data_nan = |query_element_nan;

  reg [255:0] slot0_low;
  reg [255:0] slot0_high;
  reg [255:0] slot1_low;
  reg [255:0] slot1_high;
  reg         slot0_low_nan;
  reg         slot0_high_nan;
  reg         slot1_low_nan;
  reg         slot1_high_nan;

  always @(posedge half_slot_clk[0]) begin
    slot0_low     <= query_data;
    slot0_low_nan <= query_data_nan;
  end

  always @(posedge half_slot_clk[1]) begin
    slot0_high     <= query_data;
    slot0_high_nan <= query_data_nan;
  end

  always @(posedge half_slot_clk[2]) begin
    slot1_low     <= query_data;
    slot1_low_nan <= query_data_nan;
  end

  always @(posedge half_slot_clk[3]) begin
    slot1_high     <= query_data;
    slot1_high_nan <= query_data_nan;
  end

  // ==========================================================================
  // Read stage: query exponents of the slot
  // ==========================================================================

  // The exponents of the slot are decoded and held while the key is read,
  // so the exponent stage starts without the slot select.
  wire [255:0] read_exponents;
  wire         read_query_nan;

  generate
    for (element = 0; element < 32; element = element + 1) begin : query_exponent
      wire [3:0] low_field;
      wire [3:0] high_field;

      assign low_field  = read_tag[2] ? slot1_low[8*element+6 : 8*element+3] : slot0_low[8*element+6 : 8*element+3];
      assign high_field = read_tag[2] ? slot1_high[8*element+6 : 8*element+3] : slot0_high[8*element+6 : 8*element+3];

      assign read_exponents[4*element+3 : 4*element]       = {low_field[3:1], low_field[0] | ~|low_field};
      assign read_exponents[4*element+131 : 4*element+128] = {high_field[3:1], high_field[0] | ~|high_field};
    end
  endgenerate

  assign read_query_nan = read_tag[2] ? (slot1_low_nan | slot1_high_nan) : (slot0_low_nan | slot0_high_nan);

  wire        exponent_clk;
  reg [255:0] exponent_query;
  reg         exponent_query_nan;

  clock_gate u_exponent_gate (
    .clk         (lane_clk),
    .enable      (read_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (exponent_clk)
  );

  always @(posedge exponent_clk) begin
    exponent_query     <= read_exponents;
    exponent_query_nan <= read_query_nan;
  end

  // ==========================================================================
  // Exponent stage: product exponents, maximum, NaN
  // ==========================================================================

  wire [319:0] product_exponents;
  wire [63:0]  key_element_nan;
  wire [2:0]   upper_max;
  wire [47:0]  lower_votes;

  generate
    for (element = 0; element < 64; element = element + 1) begin : product_exponent
      wire [3:0] key_field;
      wire [3:0] key_exponent;

      assign key_field    = key_data[8*element+6 : 8*element+3];
      assign key_exponent = {key_field[3:1], key_field[0] | ~|key_field};

      assign product_exponents[5*element+4 : 5*element] = {1'b0, exponent_query[4*element+3 : 4*element]} + {1'b0, key_exponent};
      assign key_element_nan[element] = &key_data[8*element+6 : 8*element];
    end
  endgenerate

  exponent_maximum u_exponent_maximum (
    .exponents   (product_exponents),
    .upper_max   (upper_max),
    .lower_votes (lower_votes)
  );

  wire       align_clk;
  reg [2:0]  align_upper;
  reg [47:0] align_lower_votes;
  reg        align_nan;
  reg [3:0]  align_tag;

  clock_gate u_align_gate (
    .clk         (lane_clk),
    .enable      (exponent_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (align_clk)
  );

  always @(posedge align_clk) begin
    align_upper       <= upper_max;
    align_lower_votes <= lower_votes;
    align_nan         <= exponent_query_nan | (|key_element_nan);
    align_tag         <= exponent_tag;
  end

  // ==========================================================================
  // Multipliers: half A in the exponent stage, half B one cycle later
  // ==========================================================================

  // The next key is captured at the end of the half B cycle at the earliest,
  // and the product exponents hold for both cycles, so both halves are read
  // straight from them.
  wire [255:0] multiply_query;
  wire [255:0] multiply_key;
  wire [159:0] multiply_exponents;
  wire [351:0] multiply_products;
  wire [95:0]  multiply_upper;
  wire [31:0]  multiply_negative;

  assign multiply_query     = exponent_tag[2] ? (multiply_high_valid ? slot1_high : slot1_low)
                                              : (multiply_high_valid ? slot0_high : slot0_low);
  assign multiply_key       = multiply_high_valid ? key_data[511:256] : key_data[255:0];
  assign multiply_exponents = multiply_high_valid ? product_exponents[319:160] : product_exponents[159:0];

  generate
    for (element = 0; element < 32; element = element + 1) begin : multiplier
      fp8_product u_fp8_product (
        .query_element (multiply_query[8*element+7 : 8*element]),
        .key_element   (multiply_key[8*element+7 : 8*element]),
        .exponent_low  (multiply_exponents[5*element+1 : 5*element]),
        .product       (multiply_products[11*element+10 : 11*element]),
        .negative      (multiply_negative[element])
      );

      assign multiply_upper[3*element+2 : 3*element] = multiply_exponents[5*element+4 : 5*element+2];
    end
  endgenerate

  wire        product_clk;
  reg [351:0] product_values;
  reg [95:0]  product_upper;
  reg [31:0]  product_negative;

  clock_gate u_product_gate (
    .clk         (lane_clk),
    .enable      (exponent_valid | multiply_high_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  always @(posedge product_clk) begin
    product_values   <= multiply_products;
    product_upper    <= multiply_upper;
    product_negative <= multiply_negative;
  end

  // ==========================================================================
  // Align stage: half A, then half B one cycle later
  // ==========================================================================

  // Lower digit of the maximum, and the bits it truncates
  wire [2:0] lower_any;
  wire [1:0] lower_max;
  wire [2:0] lower_mask;

  assign lower_any[0] = |align_lower_votes[15:0];
  assign lower_any[1] = |align_lower_votes[31:16];
  assign lower_any[2] = |align_lower_votes[47:32];
  assign lower_max[1] = lower_any[1];
  assign lower_max[0] = (lower_any[0] & ~lower_any[1]) | lower_any[2];
  assign lower_mask   = 3'b111 << lower_max;

  wire [863:0] aligned_rows;

  generate
    for (element = 0; element < 32; element = element + 1) begin : aligner
      product_align u_product_align (
        .product        (product_values[11*element+10 : 11*element]),
        .exponent_upper (product_upper[3*element+2 : 3*element]),
        .negative       (product_negative[element]),
        .max_upper      (align_upper),
        .lower_mask     (lower_mask),
        .aligned        (aligned_rows[27*element+26 : 27*element])
      );
    end
  endgenerate

  // Negation correction: each negative row still owes +1 and its sign
  // extension, together count * (1 - 2^27) modulo 2^34.
  wire [5:0] negative_count;
  wire [6:0] negative_count_negated;

  population_count u_negative_count (
    .value (product_negative),
    .count (negative_count)
  );

  assign negative_count_negated = 7'd0 - {1'b0, negative_count};

  // First four carry-save levels, 32 rows to 7
  wire [615:0] level1_rows;
  wire [434:0] level2_rows;
  wire [299:0] level3_rows;
  wire [216:0] level4_rows;

  carry_save_level #(.ROWS(32), .WIDTH(27), .OUTPUT_WIDTH(28)) u_level1 (
    .rows_in  (aligned_rows),
    .rows_out (level1_rows)
  );

  carry_save_level #(.ROWS(22), .WIDTH(28), .OUTPUT_WIDTH(29)) u_level2 (
    .rows_in  (level1_rows),
    .rows_out (level2_rows)
  );

  carry_save_level #(.ROWS(15), .WIDTH(29), .OUTPUT_WIDTH(30)) u_level3 (
    .rows_in  (level2_rows),
    .rows_out (level3_rows)
  );

  carry_save_level #(.ROWS(10), .WIDTH(30), .OUTPUT_WIDTH(31)) u_level4 (
    .rows_in  (level3_rows),
    .rows_out (level4_rows)
  );

  wire        tree_clk;
  reg [216:0] tree_rows;
  reg [5:0]   tree_count;
  reg [6:0]   tree_count_negated;
  reg [4:0]   tree_emax;
  reg         tree_nan;
  reg [3:0]   tree_tag;

  clock_gate u_tree_gate (
    .clk         (lane_clk),
    .enable      (multiply_high_valid | align_high_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (tree_clk)
  );

  always @(posedge tree_clk) begin
    tree_rows          <= level4_rows;
    tree_count         <= negative_count;
    tree_count_negated <= negative_count_negated;
    tree_emax          <= {align_upper, lower_max};
    tree_nan           <= align_nan;
    tree_tag           <= align_tag;
  end

  // ==========================================================================
  // Tree stage: rest of each half, half B joined with the half A pair
  // ==========================================================================

  // The pair is kept modulo 2^34, which holds the sum scaled by up to 2^3
  reg [33:0]   pair_sum;
  reg [33:0]   pair_carry;
  reg          pair_carry_in;
  wire [33:0]  pair_mask;
  wire [339:0] tree_inputs;

  assign pair_mask = {34{tree_high_valid}};

  generate
    for (row = 0; row < 7; row = row + 1) begin : tree_extend
      assign tree_inputs[34*row+33 : 34*row] = {3'b000, tree_rows[31*row+30 : 31*row]};
    end
  endgenerate

  assign tree_inputs[271:238] = {tree_count_negated, 21'b0, tree_count};
  assign tree_inputs[305:272] = pair_sum & pair_mask;
  assign tree_inputs[339:306] = pair_carry & pair_mask;

  wire [237:0] tree1_rows;
  wire [169:0] tree2_rows;
  wire [135:0] tree3_rows;
  wire [101:0] tree4_rows;
  wire [67:0]  tree5_rows;

  carry_save_level #(.ROWS(10), .WIDTH(34), .OUTPUT_WIDTH(34)) u_tree1 (
    .rows_in  (tree_inputs),
    .rows_out (tree1_rows)
  );

  carry_save_level #(.ROWS(7), .WIDTH(34), .OUTPUT_WIDTH(34)) u_tree2 (
    .rows_in  (tree1_rows),
    .rows_out (tree2_rows)
  );

  carry_save_level #(.ROWS(5), .WIDTH(34), .OUTPUT_WIDTH(34)) u_tree3 (
    .rows_in  (tree2_rows),
    .rows_out (tree3_rows)
  );

  carry_save_level #(.ROWS(4), .WIDTH(34), .OUTPUT_WIDTH(34)) u_tree4 (
    .rows_in  (tree3_rows),
    .rows_out (tree4_rows)
  );

  carry_save_level #(.ROWS(3), .WIDTH(34), .OUTPUT_WIDTH(34)) u_tree5 (
    .rows_in  (tree4_rows),
    .rows_out (tree5_rows)
  );

  // Half B leaves divided by 2^lower digit. Both rows are shifted, and the
  // bits shifted out add up to 0 or exactly one unit, which returns as the
  // carry into the adder.
  wire [1:0]  tree_lower;
  wire [2:0]  tree_low_mask;
  wire [33:0] tree_sum;
  wire [33:0] tree_carry;
  wire [33:0] pair_sum_next;
  wire [33:0] pair_carry_next;

  assign tree_lower      = tree_emax[1:0];
  assign tree_low_mask   = ~(3'b111 << tree_lower);
  assign tree_sum        = tree5_rows[33:0];
  assign tree_carry      = tree5_rows[67:34];
  assign pair_sum_next   = tree_high_valid ? tree_sum >> tree_lower : tree_sum;
  assign pair_carry_next = tree_high_valid ? tree_carry >> tree_lower : tree_carry;

  wire       pair_clk;
  reg [4:0]  add_emax;
  reg        add_nan;
  reg [3:0]  add_tag;

  clock_gate u_pair_gate (
    .clk         (lane_clk),
    .enable      (align_high_valid | tree_high_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (pair_clk)
  );

  always @(posedge pair_clk) begin
    pair_sum      <= pair_sum_next;
    pair_carry    <= pair_carry_next;
    pair_carry_in <= |(tree_sum[2:0] & tree_low_mask);
    add_emax      <= tree_emax;
    add_nan       <= tree_nan;
    add_tag       <= tree_tag;
  end

  // ==========================================================================
  // Add stage: carry-propagate sum, magnitude, leading zeros
  // ==========================================================================

  // Both signs are formed at once, so the leading-zero count does not wait
  // for a negation after the adder.
  wire [30:0] total;
  wire [29:0] total_negated;
  wire        total_sign;
  wire [4:0]  positive_zeros;
  wire [4:0]  negative_zeros;

  assign total         = pair_sum[30:0] + pair_carry[30:0] + {30'b0, pair_carry_in};
  assign total_negated = ~pair_sum[29:0] + ~pair_carry[29:0] + 30'd1 + {29'b0, ~pair_carry_in};
  assign total_sign    = total[30];

  leading_zero_count u_positive_zeros (
    .value ({total[29:0], 2'b00}),
    .count (positive_zeros)
  );

  leading_zero_count u_negative_zeros (
    .value ({total_negated, 2'b00}),
    .count (negative_zeros)
  );

  wire       normalize_clk;
  reg [28:0] normalize_magnitude;
  reg [4:0]  normalize_zeros;
  reg        normalize_sign;
  reg        normalize_zero;
  reg [4:0]  normalize_emax;
  reg        normalize_nan;
  reg [3:0]  normalize_tag;

  clock_gate u_normalize_gate (
    .clk         (lane_clk),
    .enable      (add_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (normalize_clk)
  );

  always @(posedge normalize_clk) begin
    normalize_magnitude <= total_sign ? total_negated[28:0] : total[28:0];
    normalize_zeros     <= total_sign ? negative_zeros : positive_zeros;
    normalize_sign      <= total_sign;
    normalize_zero      <= ~|total;
    normalize_emax      <= add_emax;
    normalize_nan       <= add_nan;
    normalize_tag       <= add_tag;
  end

  // ==========================================================================
  // Normalize stage
  // ==========================================================================

  // The leading one is shifted out above bit 28, so bits 5:0 hold the
  // dropped part and are zero whenever the sum fits the significand exactly.
  wire [28:0] normalized;
  wire        round_up;
  wire [7:0]  biased_exponent;

  assign normalized      = normalize_magnitude << normalize_zeros;
  assign round_up        = normalized[5] & (normalized[6] | (|normalized[4:0]));
  assign biased_exponent = {3'b000, normalize_emax} + 8'd120 - {3'b000, normalize_zeros};

  wire       round_clk;
  reg [22:0] round_fraction;
  reg [7:0]  round_exponent;
  reg        round_increment;

  clock_gate u_round_gate (
    .clk         (lane_clk),
    .enable      (normalize_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (round_clk)
  );

  always @(posedge round_clk) begin
    round_fraction  <= normalized[28:6];
    round_exponent  <= biased_exponent;
    round_increment <= round_up;
  end

  // ==========================================================================
  // Round stage and lane output
  // ==========================================================================

  // A carry out of the fraction moves into the exponent field, which gives
  // the significand 2^23 with the exponent one higher.
  wire [30:0] rounded;

  assign rounded = {round_exponent, round_fraction} + {30'b0, round_increment};

  wire       sum_clk;
  reg [31:0] sum_word;
  reg        sum_nan_q;
  reg [3:0]  sum_tag_q;

  clock_gate u_sum_gate (
    .clk         (lane_clk),
    .enable      (round_valid | reset_q),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    sum_word  <= normalize_zero ? 32'd0 : {normalize_sign, rounded};
    sum_nan_q <= normalize_nan;
    sum_tag_q <= normalize_tag;
  end

  assign sum_fp32 = sum_word;
  assign sum_nan  = sum_nan_q;
  assign sum_tag  = sum_tag_q;

endmodule
