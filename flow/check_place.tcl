# ----------------------------------------------------------------------------
# check_place.tcl  Constraint, macro and supply checks after placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/global_place.tcl

set block    [ord::get_db_block]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ============================================================================
# Constraints
# ============================================================================

utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|matches nothing|STA-0[0-9]+\]} $line]} {
    fail "SDC: $line"
  }
}

estimate_parasitics -placement

# every endpoint timed, every register clocked, no loop
# A synchronizer's first stage has its hold check removed on purpose, which
# check_setup counts as unconstrained. Its setup bound is checked instead.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
  set item [string trim $line]
  if {$item eq "" || [string match {Warning: There are * unconstrained endpoints.} $item]} continue
  if {[string match {*stage1_n*/D} $item]} {
    set bound [lindex [find_timing_paths -to [get_pins $item] -path_delay max] 0]
    if {$bound ne "" &&
        [get_full_name [get_property $bound startpoint]] in {rst_n axi_rst_n}} continue
  }
  fail "check_setup: $item"
}

# every port timed, apart from the clock, the static test controls and the
# asynchronous resets, which a maximum delay bounds instead
set exempt {clk scan_en test_mode rst_n axi_rst_n}
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay
set delay_log [utl::teeStringEnd]
foreach line [split $delay_log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {*Warning*} $name] || $name in $exempt} continue
  if {[llength [get_ports -quiet $name]]} { fail "port $name has no delay" }
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != 6} { fail "[llength $macros] macros, expected 6" }

# ============================================================================
# Supplies
# ============================================================================

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$unconnected} { fail "$unconnected supply pins are unconnected" }

# ============================================================================
# Report
# ============================================================================

set core_area [expr {[$core dx] * double([$core dy])}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
puts [format "utilization: %.1f%% of the core (cells and macros)" [expr {100 * $cell_area / $core_area}]]

foreach {corner side} {slow max fast min} {
  set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  if {$worst ne ""} {
    puts [format "worst %s slack at %s: %.1f ps, %s to %s" \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: passed"
