// ----------------------------------------------------------------------------
// walker_proof_top.sv  Issue wait bound proof top for the pattern walker
// ----------------------------------------------------------------------------

// ============================================================================
// Clock gate model
// ============================================================================

// Stands in for rtl/clock_gate.v, whose kit cell has no formal model. It has
// the function of ICGx1_ASAP7_75t_R: the enable is latched while clk is low,
// so a flop on gated_clk loads at exactly those clk edges that end a cycle
// with enable or test_enable high.
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg enable_latch;

  always @* begin
    if (!clk) begin
      enable_latch = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule

// ============================================================================
// Proof top
// ============================================================================

// The bound is 13 with the stall free: a row end whose two accounting
// cycles both follow a stall cycle subtracts nothing for them. With the
// stall held low the bound is the walker's ISSUE_LIMIT of 11.
module walker_proof_top #(
  parameter [8:0] WAIT_BOUND = 9'd13,
  parameter       STALL_LOW  = 0
) (
  input wire        rst,
  input wire [63:0] pat_data,
  input wire        pat_valid,
  input wire [8:0]  active_length,
  input wire        query_complete,
  input wire [3:0]  buffer_busy,
  input wire        stall
);

  // Two solver steps make one clk cycle. The flops and the gate latches
  // sample the inputs only in the low step, so the assumptions apply there.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire pat_ready;

  pattern_walker dut (
    .clk               (clk),
    .rst               (rst),
    .test_en           (1'b0),
    .pat_data          (pat_data),
    .pat_valid         (pat_valid),
    .pat_ready         (pat_ready),
    .active_length     (active_length),
    .query_complete    (query_complete),
    .buffer_busy       (buffer_busy),
    .stall             (STALL_LOW ? 1'b0 : stall),
    .lane0_issue_valid (),
    .lane0_issue_index (),
    .lane0_issue_tag   (),
    .lane1_issue_valid (),
    .lane1_issue_index (),
    .lane1_issue_tag   (),
    .row_open          (),
    .row_open_buffer   (),
    .row_issued        (),
    .issuing           (),
    .pattern_error     ()
  );

  // Yosys takes no hierarchical names, so the proof script connects this
  // wire to dut.issue_wait after flattening.
  wire [8:0] issue_wait;

  // stream rule
  reg        waiting = 1'b0;
  reg [63:0] waiting_data;

  always @(posedge clk) begin
    waiting      <= pat_valid & ~pat_ready;
    waiting_data <= pat_data;
  end

  always @* begin
    if (!clk && waiting) begin
      assume (pat_valid && pat_data == waiting_data);
    end
  end

  // first core reset
  reg reset_q = 1'b0;
  reg armed   = 1'b0;

  always @(posedge clk) begin
    reset_q <= rst;
    if (reset_q) begin
      armed <= 1'b1;
    end
  end

  always @* begin
    if (armed) begin
      assert (issue_wait <= WAIT_BOUND);
    end
  end

endmodule
