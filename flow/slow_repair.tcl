# ----------------------------------------------------------------------------
# slow_repair.tcl  Setup and hold at the slow corner after hold repair
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# The fast session cannot see setup at the slow corner, and its buffers
# cost the pattern walker's ready register 86 ps there (run r08). Buffers
# stay, since this session cannot see hold at the fast corner.
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose

# Port registers clocked after the mean arrival miss hold at the slow
# corner too, by up to 15 ps (run r08).
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
