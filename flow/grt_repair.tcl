# ----------------------------------------------------------------------------
# grt_repair.tcl  Setup and hold repair on global route parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing

puts "grt_repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance first, as in the flow's own repair that this script
# replaces. Without it run r11 left 998 pins over the slew limit at SS. With
# it and no margin run r13 still left 221, up to 146 ps over on the
# extracted wires, so the limits are taken tighter here. At 20% run r18
# left 12 pins over, most of them 245 to 254 ps here and 324 to 360 ps once
# routed, so the margin is 30%.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 10

# Repeaters are BUFx6f at most. Left free, the repair put 1,077 BUFx12f and
# BUFx16f on the broadcast bus in run r13, which toggle with it in every
# workload: 2.35 mW at idle, and the idle ratio went from 14.1% to 18.3%.
set large_buffers [get_lib_cells {*/BUFx8_* */BUFx10_* */BUFx12* */BUFx16f_* */BUFx24_*}]
set_dont_use $large_buffers
repair_design_helper
unset_dont_use $large_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Buffers stay, since hold buffers look like removable ones to setup repair.
# Setup is repaired to a margin of 25 ps: the worst path lost 16.6 ps
# between here and the sign-off on extracted wires in run r11, and 14.8 ps
# in run r18 (+10.2 ps here, -4.6 ps at sign-off).
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose

# With both corners loaded, axi_clk takes the slow corner's latency at the
# fast corner as well, which makes up hold misses on the register interface.
# Its paths were repaired in the fast corner's own session after the tree,
# so they are left out here and the exception is taken back afterwards.
# Hold buffers may take setup slack down to 20 ps only. With no margin they
# took the worst setup slack from +25 to +0.3 ps in run r19's first route.
set axi_clock [get_clocks axi_clk]
set_false_path -hold -from $axi_clock
set_false_path -hold -to $axi_clock
repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 4 -skip_buffer_removal -verbose
unset_path_exceptions -hold -from $axi_clock
unset_path_exceptions -hold -to $axi_clock

# The resizer routes the nets it changes itself, so only the legalization
# runs inside the incremental global route.
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
puts "grt_repair: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/route.guide
