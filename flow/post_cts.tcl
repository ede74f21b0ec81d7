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

# Hold is not repaired on this tree. Its skew (652 ps) leaves 9,310 hold
# misses, and 796 buffers, the 1% that repair may add, moved the total only
# from -217 ns to -200 ns before it stopped with RSZ-0060. The misses are
# measured after routing instead, and hold repair waits for the clock plan.

detailed_placement
check_placement -verbose
