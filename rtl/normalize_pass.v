// ----------------------------------------------------------------------------
// normalize_pass.v  Row readback, probabilities and beat packing
// ----------------------------------------------------------------------------

module normalize_pass (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,
  input  wire        row_done,
  input  wire [15:0] row_max,
  input  wire [23:0] row_sum,
  input  wire [8:0]  row_length,
  input  wire        buffer_write,
  input  wire        buffer_write_bank,
  output wire        read,
  output wire [1:0]  read_buffer,
  output wire [6:0]  read_address,
  input  wire [31:0] read_data,
  output wire        buffer_release,
  output wire [1:0]  release_buffer,
  output wire        stall,
  output wire        beat_valid,
  output wire [63:0] beat_data,
  output wire [3:0]  beat_keep,
  output wire        beat_last,
  output wire [39:0] beat_stats,
  input  wire [3:0]  fifo_free
);

  reg         reset_q;

  wire        unit_active;
  wire        unit_clk;
  wire        term_clk;
  wire        product_clk;
  wire        held_clk;

  wire        reciprocal_busy;
  wire        reciprocal_done;
  wire [1:0]  reciprocal_slot;
  wire [15:0] reciprocal_inverse;
  wire [7:0]  reciprocal_base;

  wire [7:0]  entry_max [0:3];
  wire [23:0] entry_sum [0:3];
  wire [6:0]  entry_last_word [0:3];
  wire        entry_odd [0:3];
  wire [15:0] entry_inverse [0:3];
  wire [7:0]  entry_base [0:3];

  reg  [1:0]  write_slot;
  reg  [3:0]  queued;
  reg  [1:0]  pass_slot;
  reg  [6:0]  read_word;

  wire        word_last;
  wire        word_beat;
  wire [2:0]  in_flight;
  wire [2:0]  needed;
  wire        read_go;

  reg         fetch_valid;
  reg         fetch_beat;
  reg  [1:0]  fetch_slot;
  reg         fetch_odd;
  reg         fetch_last;
  reg         fetch_upper;

  reg         data_valid;
  reg         data_beat;
  reg  [1:0]  data_slot;
  reg         data_odd;
  reg         data_last;
  reg         data_upper;

  wire [15:0] score_exp [0:1];
  wire [7:0]  score_shift [0:1];
  wire [1:0]  score_zero;
  wire [15:0] score_mask [0:1];

  reg         term_valid;
  reg         term_beat;
  reg  [1:0]  term_slot;
  reg         term_odd;
  reg         term_last;
  reg         term_upper;
  reg  [15:0] term_low;
  reg  [15:0] term_high;
  reg  [3:0]  term_shift_low;
  reg  [3:0]  term_shift_high;
  reg         term_zero_low;
  reg         term_zero_high;
  reg  [15:0] term_inverse;

  wire [4:0]  zeros_low;
  wire [4:0]  zeros_high;
  wire [4:0]  zeros_inverse;
  wire [5:0]  product_zeros_low;
  wire [5:0]  product_zeros_high;

  reg         product_valid;
  reg         product_beat;
  reg  [1:0]  product_slot;
  reg         product_odd;
  reg         product_last;
  reg         product_upper;
  reg  [23:0] partial_low_0;
  reg  [23:0] partial_low_1;
  reg  [23:0] partial_high_0;
  reg  [23:0] partial_high_1;
  reg  [7:0]  base_low;
  reg  [7:0]  base_high;
  reg         product_zero_low;
  reg         product_zero_high;
  reg  [2:0]  sticky_low;
  reg  [2:0]  sticky_high;

  wire [31:0] product_low;
  wire [31:0] product_high;

  wire [15:0] probability [0:1];
  reg  [31:0] held;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign unit_active = reset_q | row_done | (|queued) | reciprocal_busy
                     | fetch_valid | data_valid | term_valid | product_valid;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (test_en),
    .gated_clk   (unit_clk)
  );

  clock_gate u_term_gate (
    .clk         (unit_clk),
    .enable      (reset_q | data_valid),
    .test_enable (test_en),
    .gated_clk   (term_clk)
  );

  clock_gate u_product_gate (
    .clk         (unit_clk),
    .enable      (reset_q | term_valid),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_held_gate (
    .clk         (unit_clk),
    .enable      (reset_q | (product_valid & ~product_odd)),
    .test_enable (test_en),
    .gated_clk   (held_clk)
  );

  // ==========================================================================
  // Row queue
  // ==========================================================================

  reciprocal u_reciprocal (
    .clk           (unit_clk),
    .reset         (reset_q),
    .test_en       (test_en),
    .start         (row_done),
    .start_slot    (write_slot),
    .sum           (row_sum),
    .busy          (reciprocal_busy),
    .done          (reciprocal_done),
    .done_slot     (reciprocal_slot),
    .inverse       (reciprocal_inverse),
    .exponent_base (reciprocal_base)
  );

  // Entry k holds row r with r mod 4 = k, the row of score buffer k.
  genvar slot;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
      row_entry u_entry (
        .clk               (unit_clk),
        .reset             (reset_q),
        .test_en           (test_en),
        .row_load          (row_done & (write_slot == slot)),
        .row_max           (row_max[15:8]),
        .row_sum           (row_sum),
        .row_length        (row_length),
        .inverse_load      (reciprocal_done & (reciprocal_slot == slot)),
        .inverse           (reciprocal_inverse),
        .exponent_base     (reciprocal_base),
        .maximum           (entry_max[slot]),
        .sum               (entry_sum[slot]),
        .last_word         (entry_last_word[slot]),
        .odd_length        (entry_odd[slot]),
        .row_inverse       (entry_inverse[slot]),
        .row_exponent_base (entry_base[slot])
      );
    end
  endgenerate

  // An entry is reloaded only by the row_done of a row that started after
  // its buffer was released, at least 13 cycles later, so the last words of
  // the old row have left the pipeline by then and need no lock.
  always @(posedge unit_clk) begin
    if (reset_q) begin
      write_slot <= 2'd0;
      queued     <= 4'b0000;
      pass_slot  <= 2'd0;
      read_word  <= 7'd0;
    end else begin
      if (row_done) begin
        write_slot         <= write_slot + 2'd1;
        queued[write_slot] <= 1'b1;
      end
      if (read_go & word_last) begin
        queued[pass_slot] <= 1'b0;
        pass_slot         <= pass_slot + 2'd1;
        read_word         <= 7'd0;
      end else if (read_go) begin
        read_word <= read_word + 7'd1;
      end
    end
  end

  // ==========================================================================
  // Reads and output flow control
  // ==========================================================================

  // A read goes out only when the FIFO has room for every beat still in the
  // pipeline plus the beat this read may complete, and the normalizer is not
  // writing the same bank. The pipeline never stalls after the read.
  assign word_last = read_word == entry_last_word[pass_slot];
  assign word_beat = read_word[0] | word_last;

  assign in_flight = {2'd0, fetch_valid & fetch_beat} + {2'd0, data_valid & data_beat}
                   + {2'd0, term_valid & term_beat} + {2'd0, product_valid & product_beat};
  assign needed    = in_flight + {2'd0, word_beat};
  assign read_go   = queued[pass_slot] & ({1'b0, needed} <= fifo_free) &
                     ~(buffer_write & (buffer_write_bank == pass_slot[0]));

  assign read           = read_go;
  assign read_buffer    = pass_slot;
  assign read_address   = read_word;
  assign buffer_release = read_go & word_last;
  assign release_buffer = pass_slot;
  assign stall          = queued[pass_slot] & ~read_go;

  // ==========================================================================
  // Fetch and data stages
  // ==========================================================================

  always @(posedge unit_clk) begin
    if (reset_q) begin
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      fetch_valid <= read_go;
      data_valid  <= fetch_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (read_go) begin
      fetch_beat  <= word_beat;
      fetch_slot  <= pass_slot;
      fetch_odd   <= read_word[0];
      fetch_last  <= word_last;
      fetch_upper <= ~(word_last & entry_odd[pass_slot]);
    end
  end

  always @(posedge unit_clk) begin
    if (fetch_valid) begin
      data_beat  <= fetch_beat;
      data_slot  <= fetch_slot;
      data_odd   <= fetch_odd;
      data_last  <= fetch_last;
      data_upper <= fetch_upper;
    end
  end

  // ==========================================================================
  // Exponent terms
  // ==========================================================================

  exp2_table u_exp2_low (
    .fraction (read_data[7:0]),
    .value    (score_exp[0])
  );

  exp2_table u_exp2_high (
    .fraction (read_data[23:16]),
    .value    (score_exp[1])
  );

  // m - k never goes negative for a score of the row
  assign score_shift[0] = entry_max[data_slot] - read_data[15:8];
  assign score_shift[1] = entry_max[data_slot] - read_data[31:24];

  assign score_zero[0] = |score_shift[0][7:4];
  assign score_zero[1] = (|score_shift[1][7:4]) | ~data_upper;

  // The term is kept shifted back up by m - k, so its low bits are cleared
  // rather than the term shifted down. The product then needs no leading-one
  // search, and the shift goes into the exponent.
  assign score_mask[0] = score_zero[0] ? 16'd0 : 16'hFFFF << score_shift[0][3:0];
  assign score_mask[1] = score_zero[1] ? 16'd0 : 16'hFFFF << score_shift[1][3:0];

  always @(posedge unit_clk) begin
    if (reset_q) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= data_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (data_valid) begin
      term_beat  <= data_beat;
      term_slot  <= data_slot;
      term_odd   <= data_odd;
      term_last  <= data_last;
      term_upper <= data_upper;
    end
  end

  always @(posedge term_clk) begin
    term_low        <= score_exp[0] & score_mask[0];
    term_high       <= score_exp[1] & score_mask[1];
    term_shift_low  <= score_shift[0][3:0];
    term_shift_high <= score_shift[1][3:0];
    term_zero_low   <= score_zero[0];
    term_zero_high  <= score_zero[1];
  end

  // The first word of a row meets its inverse in the cycle the reciprocal
  // writes it, so the new value is taken straight from the reciprocal.
  always @(posedge term_clk) begin
    if (reciprocal_done & (reciprocal_slot == data_slot)) begin
      term_inverse <= reciprocal_inverse;
    end else begin
      term_inverse <= entry_inverse[data_slot];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  always @(posedge unit_clk) begin
    if (reset_q) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= term_valid;
    end
  end

  always @(posedge unit_clk) begin
    if (term_valid) begin
      product_beat  <= term_beat;
      product_slot  <= term_slot;
      product_odd   <= term_odd;
      product_last  <= term_last;
      product_upper <= term_upper;
    end
  end

  // The bits of a product below its rounding position are all zero exactly
  // when the trailing zeros of the two factors reach that position. This
  // gives the sticky bits for leading ones at 29, 30 and 31 a stage early.
  trailing_zeros u_zeros_low (
    .value (term_low),
    .count (zeros_low)
  );

  trailing_zeros u_zeros_high (
    .value (term_high),
    .count (zeros_high)
  );

  trailing_zeros u_zeros_inverse (
    .value (term_inverse),
    .count (zeros_inverse)
  );

  assign product_zeros_low  = {1'b0, zeros_low} + {1'b0, zeros_inverse};
  assign product_zeros_high = {1'b0, zeros_high} + {1'b0, zeros_inverse};

  // Each 16 x 16 product is split at bit 8 of the inverse and summed in the
  // next stage.
  always @(posedge product_clk) begin
    partial_low_0     <= term_low * term_inverse[7:0];
    partial_low_1     <= term_low * term_inverse[15:8];
    partial_high_0    <= term_high * term_inverse[7:0];
    partial_high_1    <= term_high * term_inverse[15:8];
    base_low          <= entry_base[term_slot] - {4'd0, term_shift_low};
    base_high         <= entry_base[term_slot] - {4'd0, term_shift_high};
    product_zero_low  <= term_zero_low;
    product_zero_high <= term_zero_high;
    sticky_low        <= {product_zeros_low < 6'd23, product_zeros_low < 6'd22, product_zeros_low < 6'd21};
    sticky_high       <= {product_zeros_high < 6'd23, product_zeros_high < 6'd22, product_zeros_high < 6'd21};
  end

  // ==========================================================================
  // Rounding and beats
  // ==========================================================================

  assign product_low  = {8'd0, partial_low_0} + {partial_low_1, 8'd0};
  assign product_high = {8'd0, partial_high_0} + {partial_high_1, 8'd0};

  bf16_round u_round_low (
    .product_top   (product_low[31:21]),
    .sticky        (sticky_low),
    .zero          (product_zero_low),
    .exponent_base (base_low),
    .value         (probability[0])
  );

  bf16_round u_round_high (
    .product_top   (product_high[31:21]),
    .sticky        (sticky_high),
    .zero          (product_zero_high),
    .exponent_base (base_high),
    .value         (probability[1])
  );

  always @(posedge held_clk) begin
    held <= {probability[1], probability[0]};
  end

  // The last stage feeds prob_output without a register, which keeps the
  // first beat within 6 cycles of row_done.
  assign beat_valid = product_valid & product_beat;
  assign beat_data  = product_odd ? {probability[1], probability[0], held} : {32'd0, probability[1], probability[0]};
  assign beat_keep  = product_odd ? {product_upper, 3'b111} : {2'b00, product_upper, 1'b1};
  assign beat_last  = product_last;
  assign beat_stats = {entry_sum[product_slot], entry_max[product_slot], 8'd0};

endmodule
