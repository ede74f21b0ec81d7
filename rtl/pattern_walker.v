// ----------------------------------------------------------------------------
// pattern_walker.v  Pattern port, row tracking and index issue
// ----------------------------------------------------------------------------

module pattern_walker (
  input  wire        clk,
  input  wire        rst,
  input  wire        test_en,

  input  wire [63:0] pat_data,
  input  wire        pat_valid,
  output wire        pat_ready,

  input  wire [8:0]  active_length,
  input  wire        query_complete,
  input  wire [3:0]  buffer_busy,
  input  wire        stall,

  output wire        lane0_issue_valid,
  output wire [7:0]  lane0_issue_index,
  output wire [3:0]  lane0_issue_tag,
  output wire        lane1_issue_valid,
  output wire [7:0]  lane1_issue_index,
  output wire [3:0]  lane1_issue_tag,

  output wire        row_open,
  output wire [1:0]  row_open_buffer,
  output wire        row_issued,
  output wire        issuing,
  output wire        pattern_error
);

  // ==========================================================================
  // Latency constants
  // ==========================================================================

  // A pass starts (row_done) L_START cycles after its row's last index
  // issues, or when the pass before it has read its last word, and the first
  // probability leaves L_OUT cycles after the start.
  localparam       LATENCY_BOUND = 32;
  localparam       L_START       = 13;
  localparam       L_OUT         = 7;
  localparam       IN_HAND_LIMIT = 2;

  // A row's first index issues at most BANK_DELAY cycles after the pass has
  // read the last word of the row four earlier (release, busy flag, issue).
  localparam       BANK_DELAY    = 3;

  // A row writes the bank of the row two earlier, in the other half. Its
  // first score word is written WRITE_DELAY cycles after its first index is
  // selected, one cycle sooner for a row of one index, and the pass of the
  // row two earlier must have read its last word by then, since the macro
  // has one port.
  localparam [8:0] WRITE_DELAY   = 14;

  // For a handshake in cycle t + 1, decided in cycle t, the row's pass must
  // be able to start by t + 1 + LATENCY_BOUND - L_OUT, so its last index
  // must issue L_START cycles earlier. At most IN_HAND_LIMIT + count indices
  // of the row can still be in hand then.
  localparam [8:0] PASS_LIMIT    = LATENCY_BOUND - L_OUT + 1;
  localparam [8:0] ISSUE_LIMIT   = LATENCY_BOUND - L_OUT - L_START + 1 - IN_HAND_LIMIT;
  localparam [8:0] BANK_LIMIT    = ISSUE_LIMIT - BANK_DELAY + 1;
  localparam [8:0] PAIR_LIMIT    = ISSUE_LIMIT + WRITE_DELAY - 2;

  localparam [8:0] ROW_CAP       = 9'd256;

  reg          reset_q;

  // port side
  reg          ready_q;
  reg  [55:0]  entry0_index;
  reg  [2:0]   entry0_count;
  reg          entry0_end;
  reg  [55:0]  entry1_index;
  reg  [2:0]   entry1_count;
  reg          entry1_end;
  reg          write_pointer;
  reg          read_pointer;
  reg  [1:0]   occupancy;
  reg  [2:0]   slot;
  reg          arrived;
  reg  [8:0]   accepted_length;
  reg  [1:0]   port_buffer;
  reg  [1:0]   query_lead;

  // latency estimate
  reg          step1;
  reg          step2;
  reg          stall_q;
  reg          step1_stall;
  reg  [8:0]   end_length;
  reg  [3:0]   end_in_hand;
  reg  [1:0]   end_buffer;
  reg  [9:0]   issue_time;
  reg  [7:0]   end_words;
  reg  [8:0]   issue_wait;
  reg  [8:0]   pass_wait [0:3];
  reg  [3:0]   pass_near;
  reg  [3:0]   pass_nearer;

  // issue side
  reg  [8:0]   row_count;
  reg  [1:0]   row_buffer;
  reg          discarding;
  reg  [1:0]   query_credit;
  reg          lane_next;
  reg  [1:0]   issue_valid;
  reg  [7:0]   lane0_index;
  reg  [3:0]   lane0_tag;
  reg  [7:0]   lane1_index;
  reg  [3:0]   lane1_tag;
  reg          row_open_q;
  reg  [1:0]   row_open_buffer_q;
  reg          row_issued_q;
  reg          error_q;

  wire         entry0_clk;
  wire         entry1_clk;
  wire         lane0_clk;
  wire         lane1_clk;
  wire         step1_clk;
  wire         step2_clk;

  always @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  wire [2:0] count_in   = pat_data[58:56];
  wire       end_in     = pat_data[59];
  wire       accept     = pat_valid & ready_q;
  wire       accept_any = accept & (count_in != 3'd0);
  wire       accept_end = accept_any & end_in;

  clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      ((accept & ~write_pointer) | reset_q),
    .test_enable (test_en),
    .gated_clk   (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      ((accept & write_pointer) | reset_q),
    .test_enable (test_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0_index <= pat_data[55:0];
    entry0_count <= count_in;
    entry0_end   <= end_in;
  end

  always @(posedge entry1_clk) begin
    entry1_index <= pat_data[55:0];
    entry1_count <= count_in;
    entry1_end   <= end_in;
  end

  // ==========================================================================
  // Head beat
  // ==========================================================================

  wire        occupied   = occupancy != 2'd0;
  wire [55:0] head_beat  = read_pointer ? entry1_index : entry0_index;
  wire [2:0]  head_count = read_pointer ? entry1_count : entry0_count;
  wire        head_end   = read_pointer ? entry1_end : entry0_end;
  wire [2:0]  tail_count = read_pointer ? entry0_count : entry1_count;
  wire [7:0]  head_index = head_beat[{slot, 3'b000} +: 8];
  wire        slot_last  = slot == head_count - 3'd1;
  wire        row_end    = slot_last & head_end;

  wire [3:0]  head_left  = {1'b0, head_count} - {1'b0, slot};
  wire [3:0]  other_left = (occupancy == 2'd2) ? {1'b0, tail_count} : 4'd0;
  wire [3:0]  in_hand    = occupied ? head_left + other_left : 4'd0;

  // ==========================================================================
  // Issue
  // ==========================================================================

  wire first  = row_count == 9'd0;
  wire capped = row_count == ROW_CAP - 9'd1;
  wire last   = row_end | capped;

  // The pass waits are upper bounds by at least one cycle, so a wait of
  // WRITE_DELAY ends before the first write, unless stall_q leaves it one
  // cycle short.
  wire [1:0] pair_buffer = row_buffer ^ 2'b10;
  wire       pair_clear  = ~stall_q & (last ? pass_nearer[pair_buffer] : pass_near[pair_buffer]);

  wire select = ~reset_q & occupied & ~discarding & (query_credit != 2'd0) &
                (~first | (~buffer_busy[row_buffer] & pair_clear));

  wire drop   = ~reset_q & occupied & discarding;
  wire pop    = (select & (slot_last | capped)) | drop;

  wire       index_error = {1'b0, head_index} >= active_length;
  wire [3:0] tag         = {index_error, row_buffer[0], last, first};

  wire [1:0] occupancy_next = occupancy + {1'b0, accept_any} - {1'b0, pop};

  always @(posedge clk) begin
    if (reset_q) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      occupancy     <= 2'd0;
      slot          <= 3'd0;
    end else begin
      if (accept_any) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
        slot         <= 3'd0;
      end else if (select) begin
        slot <= slot + 3'd1;
      end
      occupancy <= occupancy_next;
    end
  end

  // row tracking
  always @(posedge clk) begin
    if (reset_q) begin
      row_count    <= 9'd0;
      row_buffer   <= 2'd0;
      discarding   <= 1'b0;
      query_credit <= 2'd0;
    end else begin
      if (select & last) begin
        row_count  <= 9'd0;
        row_buffer <= row_buffer + 2'd1;
      end else if (select) begin
        row_count <= row_count + 9'd1;
      end
      if (select & capped & ~row_end) begin
        discarding <= ~head_end;
      end else if (drop & head_end) begin
        discarding <= 1'b0;
      end
      query_credit <= query_credit + {1'b0, query_complete} - {1'b0, select & last};
    end
  end

  // issue registers
  always @(posedge clk) begin
    if (reset_q) begin
      lane_next         <= 1'b0;
      issue_valid       <= 2'b00;
      row_open_q        <= 1'b0;
      row_open_buffer_q <= 2'd0;
      row_issued_q      <= 1'b0;
      error_q           <= 1'b0;
    end else begin
      if (select) begin
        lane_next <= ~lane_next;
      end
      issue_valid[0]    <= select & ~lane_next;
      issue_valid[1]    <= select & lane_next;
      row_open_q        <= select & first;
      row_open_buffer_q <= row_buffer;
      row_issued_q      <= select & last;
      error_q           <= (accept & (count_in == 3'd0)) | (select & capped & ~row_end);
    end
  end

  clock_gate u_lane0_gate (
    .clk         (clk),
    .enable      ((select & ~lane_next) | reset_q),
    .test_enable (test_en),
    .gated_clk   (lane0_clk)
  );

  clock_gate u_lane1_gate (
    .clk         (clk),
    .enable      ((select & lane_next) | reset_q),
    .test_enable (test_en),
    .gated_clk   (lane1_clk)
  );

  always @(posedge lane0_clk) begin
    lane0_index <= head_index;
    lane0_tag   <= tag;
  end

  always @(posedge lane1_clk) begin
    lane1_index <= head_index;
    lane1_tag   <= tag;
  end

  // ==========================================================================
  // Latency estimate
  // ==========================================================================

  // A row-end beat is accounted in three steps from the cycle after its
  // handshake. The waits count cycles from now, as if nothing stalled. A
  // stall of the pass, or a beat stored in the output FIFO, delays every
  // later pass and output beat by up to one cycle per cycle, so the waits
  // hold in such cycles and stay upper bounds. The stall comes from the
  // east region and is registered first, so in a cycle with stall_q high a
  // wait may be one cycle short, and every use adds that cycle. The row's
  // last index issues after everything in hand, after the row before it,
  // after the pass of the row two earlier, and after its own buffer is
  // released by the pass of the row four earlier.
  always @(posedge clk) begin
    if (reset_q) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  wire [2:0]  arrived_count = write_pointer ? entry0_count : entry1_count;
  wire        arrived_end   = arrived & (write_pointer ? entry0_end : entry1_end);
  wire [9:0]  length_sum    = {1'b0, accepted_length} + {7'd0, arrived_count};
  wire [8:0]  row_length    = (length_sum > {1'b0, ROW_CAP}) ? ROW_CAP : length_sum[8:0];

  always @(posedge clk) begin
    if (reset_q) begin
      arrived         <= 1'b0;
      accepted_length <= 9'd0;
      port_buffer     <= 2'd0;
      query_lead      <= 2'd0;
    end else begin
      arrived <= accept_any;
      if (arrived_end) begin
        accepted_length <= 9'd0;
        port_buffer     <= port_buffer + 2'd1;
      end else if (arrived) begin
        accepted_length <= row_length;
      end
      query_lead <= query_lead + {1'b0, query_complete} - {1'b0, arrived_end};
    end
  end

  // step 1: the row as it arrived
  always @(posedge clk) begin
    if (reset_q) begin
      step1 <= 1'b0;
    end else begin
      step1 <= arrived_end;
    end
  end

  clock_gate u_step1_gate (
    .clk         (clk),
    .enable      (arrived_end | reset_q),
    .test_enable (test_en),
    .gated_clk   (step1_clk)
  );

  always @(posedge step1_clk) begin
    end_length  <= row_length;
    end_in_hand <= in_hand;
    end_buffer  <= port_buffer;
  end

  // step 2: issue time of the row's last index
  wire [8:0]  pass_own     = pass_wait[end_buffer];
  wire [8:0]  pass_pair    = pass_wait[end_buffer ^ 2'b10];
  wire [8:0]  pass_before  = pass_wait[end_buffer - 2'd1];
  wire        row_in_hand  = end_length <= {5'd0, end_in_hand};
  wire [3:0]  row_held     = row_in_hand ? end_length[3:0] : end_in_hand;

  wire [9:0]  issue_queue  = {6'd0, end_in_hand} - 10'd1;
  wire [9:0]  issue_chain  = {1'b0, issue_wait} + {6'd0, row_held};
  wire [9:0]  issue_bank   = row_in_hand ? {1'b0, pass_own} + {6'd0, end_length[3:0]} + BANK_DELAY - 1 :
                                           10'd0;
  wire [8:0]  pair_start   = (pass_pair > WRITE_DELAY - 1) ? pass_pair - (WRITE_DELAY - 1) : 9'd0;
  wire [9:0]  issue_pair   = row_in_hand ? {1'b0, pair_start} + {6'd0, end_length[3:0]} + 10'd1 : 10'd0;
  wire [9:0]  issue_first  = (issue_queue > issue_chain) ? issue_queue : issue_chain;
  wire [9:0]  issue_buffer = (issue_bank > issue_pair) ? issue_bank : issue_pair;
  wire [9:0]  issue_last   = (issue_first > issue_buffer) ? issue_first : issue_buffer;
  wire [7:0]  words_less   = end_length[8:1] + {7'd0, end_length[0]} - 8'd1;

  always @(posedge clk) begin
    if (reset_q) begin
      step2 <= 1'b0;
    end else begin
      step2 <= step1;
    end
  end

  clock_gate u_step2_gate (
    .clk         (clk),
    .enable      (step1 | reset_q),
    .test_enable (test_en),
    .gated_clk   (step2_clk)
  );

  // A wait read in a cycle with stall_q high may be one cycle short, so
  // the issue time adds that cycle. The waits held in that cycle, which
  // step 3 counts as well.
  always @(posedge step2_clk) begin
    issue_time  <= issue_last + {9'd0, stall_q};
    end_words   <= words_less;
    step1_stall <= stall_q;
  end

  // step 3: end of the row's pass, the row's own wait loaded
  wire [10:0] start_own    = {1'b0, issue_time} + L_START - 1 + {10'd0, step1_stall};
  wire [10:0] pass_after   = {2'd0, pass_before} + {10'd0, stall_q};
  wire [10:0] start_time   = (start_own > pass_after) ? start_own : pass_after;
  wire [10:0] finish_time  = start_time + {3'd0, end_words};
  wire [1:0]  issue_spent  = 2'd2 - {1'b0, step1_stall} - {1'b0, stall_q};
  wire [9:0]  issue_left   = (issue_time > {8'd0, issue_spent}) ? issue_time - {8'd0, issue_spent} : 10'd0;

  wire [8:0]  finish_load  = (finish_time[10:9] != 2'd0) ? 9'd511 : finish_time[8:0];
  wire [8:0]  issue_load   = issue_left[9] ? 9'd511 : issue_left[8:0];

  wire [8:0]  issue_count  = ((issue_wait != 9'd0) & ~stall_q) ? issue_wait - 9'd1 : issue_wait;

  always @(posedge clk) begin
    if (reset_q) begin
      issue_wait <= 9'd0;
    end else if (step2) begin
      issue_wait <= issue_load;
    end else begin
      issue_wait <= issue_count;
    end
  end

  genvar buffer;

  generate
    for (buffer = 0; buffer < 4; buffer = buffer + 1) begin : g_pass_wait
      wire [8:0] pass_count = ((pass_wait[buffer] != 9'd0) & ~stall_q) ? pass_wait[buffer] - 9'd1 :
                                                                     pass_wait[buffer];

      wire [8:0] pass_next  = (step2 & (end_buffer == buffer)) ? finish_load : pass_count;

      always @(posedge clk) begin
        if (reset_q) begin
          pass_wait[buffer]   <= 9'd0;
          pass_near[buffer]   <= 1'b1;
          pass_nearer[buffer] <= 1'b1;
        end else begin
          pass_wait[buffer]   <= pass_next;
          pass_near[buffer]   <= pass_next <= WRITE_DELAY;
          pass_nearer[buffer] <= pass_next <= WRITE_DELAY - 1;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // The decision is made from the beat waiting at the port, which cannot
  // change before it transfers. After a handshake, or with no beat offered,
  // the next beat is unknown and is taken as a row end of seven indices.
  // A row end also waits for its query, in the first decision after a core
  // reset as well. Ready may fall again while no beat is offered.
  wire       beat_known    = pat_valid & ~ready_q;
  wire       end_possible  = beat_known ? (end_in & (count_in != 3'd0)) : 1'b1;
  wire [3:0] count_bound   = beat_known ? {1'b0, count_in} : 4'd7;
  wire       query_late    = query_lead == 2'd0;

  wire       issue_over    = issue_wait > ISSUE_LIMIT;
  wire [3:0] issue_room    = ISSUE_LIMIT[3:0] - issue_wait[3:0];
  wire [8:0] wait_own      = pass_wait[port_buffer];
  wire [8:0] wait_before   = pass_wait[port_buffer - 2'd1];

  wire       bank_over     = wait_own > BANK_LIMIT;
  wire [3:0] bank_room     = BANK_LIMIT[3:0] - wait_own[3:0];
  wire [8:0] wait_pair     = pass_wait[port_buffer ^ 2'b10];
  wire       pair_over     = wait_pair > PAIR_LIMIT;
  wire [4:0] pair_room     = PAIR_LIMIT[4:0] - wait_pair[4:0];

  wire       pass_late     = wait_before > PASS_LIMIT;
  wire       issue_late    = issue_over | (count_bound > issue_room);
  wire       bank_late     = bank_over | (count_bound > bank_room);
  wire       pair_late     = pair_over | ({1'b0, count_bound} > pair_room);
  wire       accounting    = arrived_end | step1 | step2;
  wire       hold          = end_possible & (accounting | query_late | pass_late | issue_late |
                                             bank_late | pair_late | stall_q);

  wire [4:0] in_hand_next  = {1'b0, in_hand} - {4'd0, select} + (accept_any ? {2'd0, count_in} : 5'd0);

  // A row-end handshake is never followed at once by another, and a row end
  // waits while the one before it is being accounted.

  always @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~accept_end & (in_hand_next <= IN_HAND_LIMIT) & (occupancy_next != 2'd2) & ~hold;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign pat_ready         = ready_q;
  assign lane0_issue_valid = issue_valid[0];
  assign lane0_issue_index = lane0_index;
  assign lane0_issue_tag   = lane0_tag;
  assign lane1_issue_valid = issue_valid[1];
  assign lane1_issue_index = lane1_index;
  assign lane1_issue_tag   = lane1_tag;
  assign row_open          = row_open_q;
  assign row_open_buffer   = row_open_buffer_q;
  assign row_issued        = row_issued_q;
  assign issuing           = issue_valid[0] | issue_valid[1];
  assign pattern_error     = error_q;

endmodule
