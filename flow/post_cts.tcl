# ----------------------------------------------------------------------------
# post_cts.tcl  Port budgets on the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper -repair_tns 100
detailed_placement
check_placement -verbose
