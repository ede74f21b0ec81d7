# ----------------------------------------------------------------------------
# attention_score.toml  Sign-off configuration of attention_score
# ----------------------------------------------------------------------------

include = "signoff/attention_score.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/attention_score/results/asap7/attention_score/base/1_2_yosys.v"
odb   = "build/attention_score/results/asap7/attention_score/base/6_final.odb"
gds   = "build/attention_score/results/asap7/attention_score/base/6_final.gds"

# ============================================================================
# Port budgets beyond the specification's interfaces
# ============================================================================

# axi_phase comes from the tile's clock unit beside the block.
[[timing.port]]
name     = "axi_phase"
modes    = ["func"]
input_ns = [0.0, 0.470]

# The scan ports only shift in mode shift. In mode func they still time the
# chain ends, with a tenth of the period outside the block.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.118]
output_ns = [0.0, 0.118]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ============================================================================
# Clock offsets
# ============================================================================

# The broadcast bank's data registers take their inputs straight from the
# west pins, with a hold budget of 0 ps against the mean arrival. They are
# clocked about 115 ps before the median at SS, so those inputs meet hold
# with no delay cells, and both sides still meet their 530 ps budgets.
[[timing.offset]]
name   = ["u_broadcast_stage/data_q*"]
reason = "broadcast bank clocked early so that its inputs meet the 0 ps hold budget without delay cells; the inputs and outputs keep their 530 ps budgets against the mean"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous resets of the two domains, synchronized on both edges"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and axi_clk registers"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]",
          "s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]",
          "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]",
          "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[25]",
          "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]",
          "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "responses are OKAY or SLVERR, whose low bit is 0, and no register is wider than 16 bits"

[[allow]]
what   = "unread_input"
names  = ["pat_data[60]", "pat_data[61]", "pat_data[62]", "pat_data[63]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]",
          "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
          "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
          "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "pattern beat bits 63 to 60 are reserved, and no register is wider than 16 bits, so the upper write data and its strobes are ignored"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=full_load"
mode     = "func"
