# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

# Setup first
repair_timing_helper -setup -repair_tns 100

# Hold repair is bounded, so that a tree with large skew still reaches
# routing and its misses are measured there.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1 \
  -max_iterations 3000 -verbose

detailed_placement
check_placement -verbose
