# ----------------------------------------------------------------------------
# clock_report.tcl  Clock arrivals, port-register skew and slew
# ----------------------------------------------------------------------------

# Run in a flow session with one corner loaded (make clock-report). CLOCK_DB
# names the database, CLOCK_SPEF its parasitics; CLOCK_GRT=1 takes them from
# the global routes in the database; otherwise wires are estimated from
# placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. flow clock_balance.tcl]

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : \
                    "$::env(RESULTS_DIR)/4_cts.odb"}]
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_GRT)] && $::env(CLOCK_GRT) eq "1"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set corner [lindex $::env(CORNERS) 0]
set skew_limit 58.8
set slew_limit 60.0

# ============================================================================
# Register arrivals
# ============================================================================

set arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![balance_is_register $inst]} continue
  set arrival [balance_arrival $inst CLK]
  if {$arrival eq ""} continue
  dict set arrivals [string map {\\ {}} [$inst getName]] $arrival
}
set values [dict values $arrivals]
set mean [balance_mean $values]
puts [format "clock_report: %s, %d registers" $corner [llength $values]]
puts [format "clock_report: arrival min %.1f p5 %.1f p50 %.1f p95 %.1f max %.1f mean %.1f ps" \
  [balance_percentile $values 0.0] [balance_percentile $values 0.05] \
  [balance_percentile $values 0.5] [balance_percentile $values 0.95] \
  [balance_percentile $values 1.0] $mean]

# ============================================================================
# Registers on port paths
# ============================================================================

set port_registers [dict create]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|axi_rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
    lappend inputs $port
  }
}
foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
  dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  dict set port_registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
}
set over 0
set counted 0
set worst 0.0
set worst_name ""
foreach name [dict keys $port_registers] {
  if {![dict exists $arrivals $name]} continue
  incr counted
  set offset [expr {[dict get $arrivals $name] - $mean}]
  if {abs($offset) > $skew_limit} { incr over }
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
}
puts [format "clock_report: port registers %d, %d beyond %.1f ps of the mean, worst %+.1f ps at %s" \
  $counted $over $skew_limit $worst $worst_name]

# ============================================================================
# Clock pin slew
# ============================================================================

set slews {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin clk
  } elseif {[balance_is_register $inst] || [balance_is_gate $inst]} {
    set pin CLK
  } else {
    continue
  }
  set slew [get_property [get_pins [$inst getName]/$pin] slew_max_rise]
  if {$slew eq "" || abs($slew) > 1e6} continue
  set iterm [$inst findITerm $pin]
  set driver [balance_driver [$iterm getNet]]
  set driver_name [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
  lappend slews [list $slew [$inst getName] $driver_name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set slow 0
foreach item $slews {
  if {[lindex $item 0] > $slew_limit} { incr slow }
}
puts [format "clock_report: clock pins %d, %d above %.0f ps" [llength $slews] $slow $slew_limit]
foreach item [lrange $slews 0 9] {
  lassign $item slew name driver
  puts [format "  %7.1f ps  %s  driven by %s" $slew $name $driver]
}

# ============================================================================
# Clock buffer inputs
# ============================================================================

# A long net above the leaves shows here first, since no register sees it.
set buffer_slews {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![balance_is_buffer $inst]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [get_property [get_pins [$inst getName]/A] slew_max_rise]
  if {$slew eq "" || abs($slew) > 1e6} continue
  set driver [balance_driver $net]
  set driver_name [expr {$driver eq "" ? "port" : [[$driver getInst] getName]}]
  lappend buffer_slews [list $slew [$inst getName] $driver_name]
}
set buffer_slews [lsort -real -decreasing -index 0 $buffer_slews]
set slow 0
foreach item $buffer_slews {
  if {[lindex $item 0] > $slew_limit} { incr slow }
}
puts [format "clock_report: clock buffer inputs %d, %d above %.0f ps" \
  [llength $buffer_slews] $slow $slew_limit]
foreach item [lrange $buffer_slews 0 4] {
  lassign $item slew name driver
  puts [format "  %7.1f ps  %s/A  driven by %s" $slew $name $driver]
}

# ============================================================================
# Tree cells
# ============================================================================

set masters [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [balance_driver $net]
  if {$driver eq ""} continue
  dict incr masters [[[$driver getInst] getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
  puts [format "clock_report: %-28s %5d" $master [dict get $masters $master]]
}

# ============================================================================
# Clock gates
# ============================================================================

# Each gate with its load count, its distance from the loads' centre and the
# arrival range of the registers below it
balance_groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![balance_is_gate $inst]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {$loads == 0} continue
  lassign [$inst getLocation] x y
  set distance [expr {(abs($sum_x / $loads - $x) + abs($sum_y / $loads - $y)) / $dbu}]
  set name [$inst getName]
  set range "-"
  if {[dict exists $::balance_gate_regs $name]} {
    set values [dict get $::balance_gate_regs $name]
    set range [format "%d regs %.1f/%.1f/%.1f" [llength $values] \
      [tcl::mathfunc::min {*}$values] [balance_mean $values] [tcl::mathfunc::max {*}$values]]
  }
  set gate_arrival [balance_arrival $inst CLK]
  puts [format "gate: %-60s depth %d loads %4d off %6.1f um clk %s %s" $name \
    [balance_depth $inst] $loads $distance $gate_arrival $range]
}
