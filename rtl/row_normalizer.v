// ----------------------------------------------------------------------------
// row_normalizer.v  Running row maximum, sum and score writes
// ----------------------------------------------------------------------------

module row_normalizer (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,
  input  wire        score_valid,
  input  wire [15:0] score,
  input  wire [3:0]  score_tag,
  output wire        buffer_write,
  output wire        buffer_last,
  output wire        buffer_bank,
  output wire [6:0]  buffer_address,
  output wire [31:0] buffer_data,
  output wire        row_done,
  output wire [15:0] row_max,
  output wire [23:0] row_sum,
  output wire [8:0]  row_length
);

  reg         reset_q;

  wire        unit_clk;
  wire        term_clk;
  wire        loop_clk;

  wire [15:0] score_exp;
  wire [7:0]  score_integer;
  wire        rise_after_previous;
  wire        rise_after_max;
  wire [4:0]  shift_after_previous;
  wire [4:0]  shift_after_max;

  reg         term_valid;
  reg  [15:0] term_score;
  reg  [15:0] term_exp;
  reg         term_last;
  reg         term_bank;
  reg  [7:0]  term_position;
  reg         term_rise_previous;
  reg         term_rise_max;
  reg  [4:0]  term_shift_previous;
  reg  [4:0]  term_shift_max;

  wire [7:0]  term_integer;
  wire        term_odd;
  wire        rising;
  wire [4:0]  shift;
  wire [23:0] sum_shifted;
  wire [15:0] exp_shifted;
  wire [23:0] sum_addend;
  wire [15:0] exp_addend;

  reg         follows_rise;
  reg  [7:0]  maximum;
  reg  [23:0] sum_q;
  reg  [15:0] pair_low;
  reg         done_q;
  reg  [8:0]  done_length;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (reset_q | score_valid | term_valid | done_q),
    .test_enable (test_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_term_gate (
    .clk         (unit_clk),
    .enable      (reset_q | score_valid),
    .test_enable (test_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_loop_gate (
    .clk         (unit_clk),
    .enable      (reset_q | term_valid),
    .test_enable (test_en),
    .gated_clk   (loop_clk)
  );

  // ==========================================================================
  // Exponent term stage
  // ==========================================================================

  exp2_table u_exp2_table (
    .fraction (score[7:0]),
    .value    (score_exp)
  );

  // The maximum that the next score meets is either the score now in the
  // recurrence, if that one rises, or the maximum register as it stands.
  // Both compares are made here, so the loop only selects between them. The
  // first score of a row counts as a rise with a shift of 24, which clears
  // the sum of the row before.
  assign score_integer = score[15:8];

  shift_select u_after_previous (
    .integer_part (score_integer),
    .maximum      (term_integer),
    .rise         (rise_after_previous),
    .shift        (shift_after_previous)
  );

  shift_select u_after_max (
    .integer_part (score_integer),
    .maximum      (maximum),
    .rise         (rise_after_max),
    .shift        (shift_after_max)
  );

  always @(posedge unit_clk) begin
    if (reset_q) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= score_valid;
    end
  end

  always @(posedge term_clk) begin
    term_score          <= score;
    term_exp            <= score_exp;
    term_last           <= score_tag[1];
    term_bank           <= score_tag[2];
    term_rise_previous  <= rise_after_previous | score_tag[0];
    term_rise_max       <= rise_after_max | score_tag[0];
    term_shift_previous <= score_tag[0] ? 5'd24 : shift_after_previous;
    term_shift_max      <= score_tag[0] ? 5'd24 : shift_after_max;
    if (score_tag[0]) begin
      term_position <= 8'd0;
    end else begin
      term_position <= term_position + 8'd1;
    end
  end

  // ==========================================================================
  // Max and sum recurrence
  // ==========================================================================

  assign term_integer = term_score[15:8];

  assign rising = follows_rise ? term_rise_previous : term_rise_max;
  assign shift  = follows_rise ? term_shift_previous : term_shift_max;

  assign sum_shifted = sum_q >> shift;
  assign exp_shifted = term_exp >> shift;

  assign sum_addend = rising ? sum_shifted : sum_q;
  assign exp_addend = rising ? term_exp : exp_shifted;

  always @(posedge unit_clk) begin
    if (reset_q) begin
      follows_rise <= 1'b0;
    end else begin
      follows_rise <= term_valid & rising;
    end
  end

  always @(posedge loop_clk) begin
    sum_q <= sum_addend + {8'd0, exp_addend};
    if (rising) begin
      maximum <= term_integer;
    end
  end

  // ==========================================================================
  // Score pairing and writes
  // ==========================================================================

  assign term_odd = term_position[0];

  always @(posedge loop_clk) begin
    if (!term_odd) begin
      pair_low <= term_score;
    end
  end

  assign buffer_write   = term_valid & (term_odd | term_last);
  assign buffer_last    = term_last;
  assign buffer_bank    = term_bank;
  assign buffer_address = term_position[7:1];
  assign buffer_data    = term_odd ? {term_score, pair_low} : {16'd0, term_score};

  // ==========================================================================
  // Row end
  // ==========================================================================

  always @(posedge unit_clk) begin
    if (reset_q) begin
      done_q <= 1'b0;
    end else begin
      done_q <= term_valid & term_last;
    end
  end

  always @(posedge loop_clk) begin
    if (term_last) begin
      done_length <= {1'b0, term_position} + 9'd1;
    end
  end

  // The sum and maximum are read straight from the recurrence registers,
  // which hold the finished row for exactly the cycle of row_done.
  assign row_done   = done_q;
  assign row_max    = {maximum, 8'd0};
  assign row_sum    = sum_q;
  assign row_length = done_length;

endmodule
