# ----------------------------------------------------------------------------
# report_timing.tcl  Setup and hold summary of a flow database
# ----------------------------------------------------------------------------
# usage: make report-timing STAGE=3_5_place_dp (runs inside the flow's environment)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match "4_*" $::env(REPORT_STAGE)] || [string match "5_*" $::env(REPORT_STAGE)] \
      || [string match "6_*" $::env(REPORT_STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
if {[string match "5_*" $::env(REPORT_STAGE)] || [string match "6_*" $::env(REPORT_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Setup binds at the slow corner and hold at the fast one, so the worst
# over both corners is reported for each.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format end -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5 -digits 1
