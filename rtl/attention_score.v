// ----------------------------------------------------------------------------
// attention_score.v  Masked attention-score unit, top level
// ----------------------------------------------------------------------------

module attention_score (
  // clock, reset and test
  input  wire         clk,
  input  wire         axi_phase,
  input  wire         rst_n,
  input  wire         axi_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,

  // operand stream
  input  wire [255:0] op_data,
  input  wire         op_valid,
  output wire         op_ready,
  input  wire         op_key,
  input  wire         op_half,
  input  wire         op_head,
  input  wire [7:0]   op_token,

  // pattern stream
  input  wire [63:0]  pat_data,
  input  wire         pat_valid,
  output wire         pat_ready,

  // probabilities
  output wire [63:0]  prob_data,
  output wire         prob_valid,
  input  wire         prob_ready,
  output wire [3:0]   prob_keep,
  output wire         prob_last,
  output wire [39:0]  prob_stats,

  // broadcast
  input  wire [511:0] bcast_in_data,
  input  wire         bcast_in_valid,
  output wire [511:0] bcast_out_data,
  output wire         bcast_out_valid,

  // register interface
  input  wire [7:0]   s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [7:0]   s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready
);

  localparam LANES = 2;

  // clocks and resets
  wire          axi_clk;
  wire          core_reset;
  wire          axi_reset;

  // registers and status
  wire [15:0]   register_scale;
  wire [8:0]    register_length;
  wire [15:0]   active_scale;
  wire [8:0]    active_length;
  wire          pattern_error;

  // operand writes
  wire          key_write;
  wire          query_write;
  wire          query_slot;
  wire          write_half;
  wire [7:0]    write_address;
  wire [255:0]  write_data;
  wire          query_complete;

  // issue
  wire [LANES-1:0] issue_valid;
  wire [7:0]    issue_index [0:LANES-1];
  wire [3:0]    issue_tag   [0:LANES-1];
  wire          row_open;
  wire [1:0]    row_open_buffer;
  wire          row_issued;
  wire          issuing;

  // lanes
  wire [511:0]  key_data    [0:LANES-1];
  wire [LANES-1:0] sum_valid;
  wire [31:0]   sum_fp32    [0:LANES-1];
  wire [LANES-1:0] sum_nan;
  wire [3:0]    sum_tag     [0:LANES-1];
  wire [1:0]    query_busy  [0:LANES-1];

  // scores
  wire          score_valid;
  wire [15:0]   score;
  wire [3:0]    score_tag;
  wire          flag_nan;
  wire          flag_saturated;
  wire          flag_index_range;

  // row back end
  wire          buffer_write;
  wire          buffer_last;
  wire          buffer_bank;
  wire [6:0]    buffer_address;
  wire [31:0]   buffer_data;
  wire          row_done;
  wire [15:0]   row_max;
  wire [23:0]   row_sum;
  wire [8:0]    row_length;
  wire          buffer_read;
  wire [1:0]    buffer_read_buffer;
  wire [6:0]    buffer_read_address;
  wire [31:0]   buffer_read_data;
  wire          buffer_release;
  wire [1:0]    release_buffer;
  wire [3:0]    buffer_busy;
  wire          pass_stall;
  wire          beat_valid;
  wire [63:0]   beat_data;
  wire [3:0]    beat_keep;
  wire          beat_last;
  wire [39:0]   beat_stats;
  wire [3:0]    fifo_free;
  wire          output_backlog;
  wire          output_stall;

  // ==========================================================================
  // Clocks, resets and registers
  // ==========================================================================

  clock_unit u_clock_unit (
    .clk        (clk),
    .axi_phase  (axi_phase),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk),
    .core_reset (core_reset),
    .axi_reset  (axi_reset)
  );

  csr_axi u_csr (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst               (axi_reset),
    .axi_phase         (axi_phase),
    .test_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .set_index_range   (flag_index_range),
    .set_nan           (flag_nan),
    .set_saturated     (flag_saturated),
    .set_pattern_error (pattern_error),
    .scale             (register_scale),
    .length            (register_length)
  );

  // ==========================================================================
  // Operand and pattern inputs
  // ==========================================================================

  operand_input u_operand_input (
    .clk              (clk),
    .rst              (core_reset),
    .test_en          (scan_en),
    .op_data          (op_data),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_key           (op_key),
    .op_half          (op_half),
    .op_head          (op_head),
    .op_token         (op_token),
    .register_scale   (register_scale),
    .register_length  (register_length),
    .active_scale     (active_scale),
    .active_length    (active_length),
    .lane0_query_busy (query_busy[0]),
    .lane1_query_busy (query_busy[1]),
    .issuing          (issuing),
    .row_issued       (row_issued),
    .query_complete   (query_complete),
    .key_write        (key_write),
    .query_write      (query_write),
    .query_slot       (query_slot),
    .write_half       (write_half),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  pattern_walker u_pattern_walker (
    .clk               (clk),
    .rst               (core_reset),
    .test_en           (scan_en),
    .pat_data          (pat_data),
    .pat_valid         (pat_valid),
    .pat_ready         (pat_ready),
    .active_length     (active_length),
    .query_complete    (query_complete),
    .buffer_busy       (buffer_busy),
    .stall             (output_stall),
    .lane0_issue_valid (issue_valid[0]),
    .lane0_issue_index (issue_index[0]),
    .lane0_issue_tag   (issue_tag[0]),
    .lane1_issue_valid (issue_valid[1]),
    .lane1_issue_index (issue_index[1]),
    .lane1_issue_tag   (issue_tag[1]),
    .row_open          (row_open),
    .row_open_buffer   (row_open_buffer),
    .row_issued        (row_issued),
    .issuing           (issuing),
    .pattern_error     (pattern_error)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  key_store u_key_store_0 (
    .clk           (clk),
    .rst           (core_reset),
    .test_en       (scan_en),
    .read_enable   (issue_valid[0]),
    .read_address  (issue_index[0]),
    .write_enable  (key_write),
    .write_half    (write_half),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (key_data[0])
  );

  key_store u_key_store_1 (
    .clk           (clk),
    .rst           (core_reset),
    .test_en       (scan_en),
    .read_enable   (issue_valid[1]),
    .read_address  (issue_index[1]),
    .write_enable  (key_write),
    .write_half    (write_half),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (key_data[1])
  );

  dot_lane u_dot_lane_0 (
    .clk         (clk),
    .rst         (core_reset),
    .test_en     (scan_en),
    .query_write (query_write),
    .query_slot  (query_slot),
    .query_half  (write_half),
    .query_data  (write_data),
    .issue_valid (issue_valid[0]),
    .issue_tag   (issue_tag[0]),
    .key_data    (key_data[0]),
    .sum_valid   (sum_valid[0]),
    .sum_fp32    (sum_fp32[0]),
    .sum_nan     (sum_nan[0]),
    .sum_tag     (sum_tag[0]),
    .query_busy  (query_busy[0])
  );

  dot_lane u_dot_lane_1 (
    .clk         (clk),
    .rst         (core_reset),
    .test_en     (scan_en),
    .query_write (query_write),
    .query_slot  (query_slot),
    .query_half  (write_half),
    .query_data  (write_data),
    .issue_valid (issue_valid[1]),
    .issue_tag   (issue_tag[1]),
    .key_data    (key_data[1]),
    .sum_valid   (sum_valid[1]),
    .sum_fp32    (sum_fp32[1]),
    .sum_nan     (sum_nan[1]),
    .sum_tag     (sum_tag[1]),
    .query_busy  (query_busy[1])
  );

  score_scale u_score_scale (
    .clk              (clk),
    .rst              (core_reset),
    .test_en          (scan_en),
    .scale            (active_scale),
    .lane0_valid      (sum_valid[0]),
    .lane0_sum        (sum_fp32[0]),
    .lane0_nan        (sum_nan[0]),
    .lane0_tag        (sum_tag[0]),
    .lane1_valid      (sum_valid[1]),
    .lane1_sum        (sum_fp32[1]),
    .lane1_nan        (sum_nan[1]),
    .lane1_tag        (sum_tag[1]),
    .score_valid      (score_valid),
    .score            (score),
    .score_tag        (score_tag),
    .flag_nan         (flag_nan),
    .flag_saturated   (flag_saturated),
    .flag_index_range (flag_index_range)
  );

  // ==========================================================================
  // Row back end
  // ==========================================================================

  row_normalizer u_row_normalizer (
    .clk            (clk),
    .rst            (core_reset),
    .test_en        (scan_en),
    .score_valid    (score_valid),
    .score          (score),
    .score_tag      (score_tag),
    .buffer_write   (buffer_write),
    .buffer_last    (buffer_last),
    .buffer_bank    (buffer_bank),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .row_done       (row_done),
    .row_max        (row_max),
    .row_sum        (row_sum),
    .row_length     (row_length)
  );

  score_buffer u_score_buffer (
    .clk           (clk),
    .rst           (core_reset),
    .test_en       (scan_en),
    .write           (buffer_write),
    .write_last      (buffer_last),
    .write_bank      (buffer_bank),
    .write_address   (buffer_address),
    .write_data      (buffer_data),
    .read            (buffer_read),
    .read_buffer     (buffer_read_buffer),
    .read_address    (buffer_read_address),
    .read_data       (buffer_read_data),
    .row_open        (row_open),
    .row_open_buffer (row_open_buffer),
    .buffer_release  (buffer_release),
    .release_buffer  (release_buffer),
    .buffer_busy     (buffer_busy)
  );

  normalize_pass u_normalize_pass (
    .clk          (clk),
    .rst          (core_reset),
    .test_en      (scan_en),
    .row_done          (row_done),
    .row_max           (row_max),
    .row_sum           (row_sum),
    .row_length        (row_length),
    .buffer_write      (buffer_write),
    .buffer_write_bank (buffer_bank),
    .read              (buffer_read),
    .read_buffer       (buffer_read_buffer),
    .read_address      (buffer_read_address),
    .read_data         (buffer_read_data),
    .buffer_release    (buffer_release),
    .release_buffer    (release_buffer),
    .stall             (pass_stall),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_keep    (beat_keep),
    .beat_last    (beat_last),
    .beat_stats   (beat_stats),
    .fifo_free    (fifo_free)
  );

  prob_output u_prob_output (
    .clk        (clk),
    .rst        (core_reset),
    .test_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_stats (beat_stats),
    .fifo_free  (fifo_free),
    .backlog    (output_backlog),
    .prob_valid (prob_valid),
    .prob_data  (prob_data),
    .prob_keep  (prob_keep),
    .prob_last  (prob_last),
    .prob_stats (prob_stats),
    .prob_ready (prob_ready)
  );

  assign output_stall = pass_stall | output_backlog;

  // ==========================================================================
  // Broadcast and scan
  // ==========================================================================

  broadcast_stage u_broadcast_stage (
    .clk       (clk),
    .test_en   (scan_en),
    .in_data   (bcast_in_data),
    .in_valid  (bcast_in_valid),
    .out_data  (bcast_out_data),
    .out_valid (bcast_out_valid)
  );

  // Scan insertion rewires the chains, and scan_in has no load before it.
  assign scan_out = 16'b0;

endmodule
