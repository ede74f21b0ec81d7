# ----------------------------------------------------------------------------
# flow.sdc  Implementation constraints, test inputs left free
# ----------------------------------------------------------------------------

# The functional constraints without their case analysis on scan_en and
# test_mode. Under case analysis the repair commands skip both nets, which
# left scan_en driving 8,633 pins straight from its port (run r08).
set flow_test_inputs_free 1

# The flow copies this file into its results, so func.sdc is found through
# the flow's environment.
source $::env(FUNC_SDC)
