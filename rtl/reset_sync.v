// ----------------------------------------------------------------------------
// reset_sync.v  Two-flop reset synchronizer with test bypass
// ----------------------------------------------------------------------------

// Both edges of the reset are synchronized, so the domain enters and leaves
// reset on a clock edge and no output of the domain changes between edges.
module reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_n_out
);

  reg stage1_n;
  reg stage2_n;

  always @(posedge clk) begin
    stage1_n <= reset_n_in;
    stage2_n <= stage1_n;
  end

  assign reset_n_out = test_mode ? reset_n_in : stage2_n;

endmodule
