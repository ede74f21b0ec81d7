# ----------------------------------------------------------------------------
# grt_hold.tcl  Hold repair of axi_clk paths on global-route parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

report_worst_slack -min -digits 1
report_tns -min -digits 1

# The session after global routing loads both corners and leaves
# axi_clk's paths out of hold repair (flow/grt_repair.tcl). Their last
# repair was on placement estimates after the tree step, and in run r11
# the register interface's scale to the operand entry registers then missed
# hold by 77.5 ps at the fast corner once routed. Here the fast corner is
# loaded alone, and every path but those between clk's own registers is
# repaired: in a trial of this flow the broadcast inputs' paths, met with
# both corners loaded, came out 10 ps short with the fast corner alone.
# all_registers -clock clk also returns the registers behind the axi_clk
# gate, so those are taken out by name.
set axi_registers [dict create]
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_registers [get_full_name $cell] 1
}
set core_registers {}
foreach cell [all_registers -cells] {
  if {![dict exists $axi_registers [get_full_name $cell]]} {
    lappend core_registers $cell
  }
}
puts "grt_hold: [dict size $axi_registers] registers on axi_clk, [llength $core_registers] on clk"
set core_registers [get_pins -of_objects $core_registers -filter "name == CLK"]
set_false_path -hold -from $core_registers
repair_timing -hold -hold_margin 15 -max_buffer_percent 1 -skip_buffer_removal -verbose
unset_path_exceptions -hold -from $core_registers

global_route -start_incremental
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_guides $::env(RESULTS_DIR)/route.guide
