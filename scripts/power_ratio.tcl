# ----------------------------------------------------------------------------
# power_ratio.tcl  Standard-cell power by group for three bench runs
# ----------------------------------------------------------------------------

# Run by scripts/power_ratio.sh, which passes the settings in the
# environment: POWER_DATABASE, POWER_SDC, POWER_RUNS (run name and activity
# file, in pairs, full load first), POWER_IDLE_LIMIT and POWER_HALF_LIMIT
# (percent of full load). With POWER_REPORT set, the same measurement is
# also written there by unit, with the macros at the specification's
# figures.

suppress_message STA 1212

set platform      $::env(FLOW_HOME)/platforms/asap7
set database      $::env(POWER_DATABASE)
set runs          $::env(POWER_RUNS)
set idle_limit    $::env(POWER_IDLE_LIMIT)
set half_limit    $::env(POWER_HALF_LIMIT)
set flops_needed  0.99
set report        [expr {[info exists ::env(POWER_REPORT)] ? $::env(POWER_REPORT) : ""}]

puts "power_ratio: $database at the typical corner"

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}
proc plain {name} { string map {\\ ""} $name }

# ============================================================================
# Typical corner
# ============================================================================

# The flow's corners are slow and fast, so the typical views are read here,
# the same cell groups and threshold voltages as the flow uses.
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $database
read_sdc $::env(POWER_SDC)

set block [ord::get_db_block]
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  puts "clock tree found, clocks propagated"
}

set spef [file rootname $database].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, from $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF beside the database"
}
puts "parasitics $parasitics"

# ============================================================================
# Netlist
# ============================================================================

set pin_by_name [dict create]
foreach pin [get_pins *] {
  dict set pin_by_name [get_full_name $pin] $pin
}

set master_of [dict create]
foreach inst [$block getInsts] {
  dict set master_of [plain [$inst getName]] [[$inst getMaster] getName]
}

proc is_flop {master} { regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master }
proc is_gate {master} { string match ICG* $master }
proc is_repeater {master} { regexp {^(BUF|INV|CKINV|HB)} $master }
proc is_macro {master} { string match fakeram* $master }

# clock tree
# The tree is walked from the clock port through buffers, inverters and
# clock gates. A flop reached without a gate on the way is ungated.
set clock_cells [dict create]
set ungated     [dict create]
set gated       [dict create]
set pending     [list [list [[$block findBTerm clk] getNet] 0]]
set seen        [dict create]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net behind_gate
  if {[dict exists $seen [$net getName]]} { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst   [$iterm getInst]
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      if {$behind_gate} { dict set gated $name 1 } else { dict set ungated $name 1 }
    } elseif {[is_gate $master] || [is_repeater $master]} {
      if {[is_gate $master] && [[$iterm getMTerm] getName] ne "CLK"} { continue }
      dict set clock_cells $name $behind_gate
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$behind_gate || [is_gate $master]}]]
        }
      }
    }
  }
}

# activity sources
# Each entry is a driver pin and the names under which a trace may hold
# its activity, each with a flag for a pin that carries the bit inverted.
# An RTL trace gives a flop by its register name, a cell placed in the RTL
# (clock gate, macro) by its own pin and any other driver by the RTL name
# of its net. A netlist trace gives every driver by the name of its net.
set sources  {}
set taken    [dict create]
set flops    0
foreach inst [$block getInsts] {
  set name   [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  if {![is_flop $master]} { continue }
  incr flops
  if {![regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> register]} { continue }
  set register [string map {. /} $register]
  foreach {port invert} {QN 1 Q 0} {
    if {[dict exists $pin_by_name $name/$port]} {
      set net [[$inst findITerm $port] getNet]
      set net_name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
      lappend sources [list [dict get $pin_by_name $name/$port] \
                           [list $register $invert $net_name 0] flop]
      dict set taken $name/$port 1
      break
    }
  }
}

set net_pins [dict create]
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} { continue }
  dict set net_pins $driver [llength [$net getITerms]]
  if {[dict exists $taken $driver] || ![dict exists $pin_by_name $driver]} { continue }
  set net_name [plain [$net getName]]
  set candidates [list $net_name 0 [string map {. /} $net_name] 0 [string map {. /} $driver] 0]
  lappend sources [list [dict get $pin_by_name $driver] $candidates net]
}

set ports {}
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input" && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set loads [expr {$net eq "NULL" ? 1 : [llength [$net getITerms]] + 1}]
    lappend ports [list $port [get_full_name $port] $loads]
  }
}

# ============================================================================
# Groups
# ============================================================================

# The groups are taken in this order, so a cell counts once: broadcast
# stage, clock network, ungated flops, the rest. Leakage of all standard
# cells is one group of its own, and macros are kept apart.
set group_of [dict create]
dict for {name master} $master_of {
  if {[is_macro $master]} {
    set group macros
  } elseif {[string match u_broadcast_stage/* $name]} {
    set group broadcast
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[dict exists $ungated $name]} {
    set group ungated
  } else {
    set group rest
  }
  dict set group_of $name $group
}
set cells [get_cells *]

# report rows
# The report keeps the broadcast stage and the clock network and splits the
# rest by the unit at the top of each cell's hierarchy.
set unit_of [dict create]
dict for {name group} $group_of {
  switch $group {
    broadcast - clock - macros { set unit $group }
    default {
      set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    }
  }
  dict set unit_of $name $unit
}
set units [lsort -dictionary [lsearch -all -inline -not -regexp \
    [lsort -unique [dict values $unit_of]] {^(broadcast|clock|macros|top)$}]]
set macro_count [dict create]
dict for {name master} $master_of {
  if {[is_macro $master]} { dict incr macro_count $master }
}

puts [format "flops %d, of which %d behind a clock gate and %d ungated; %d clock network cells" \
          $flops [dict size $gated] [dict size $ungated] [dict size $clock_cells]]

# ============================================================================
# Runs
# ============================================================================

proc read_activity {file} {
  set activity [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name density duty
    dict set activity $name [list $density $duty]
  }
  close $channel
  return $activity
}

set pin_count [expr {[dict size $pin_by_name] + [llength [get_ports *]]}]
set power [dict create]
set unit_power [dict create]
foreach {run file} $runs {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$run: no activity in $file"
    continue
  }
  set activity [read_activity $file]
  puts "$run: activity from $file"

  set annotated 0
  set reached   0
  set flop_hits 0
  set net_hits  0
  foreach source $sources {
    lassign $source pin candidates kind
    set found ""
    foreach {name invert} $candidates {
      if {[dict exists $activity $name]} { set found $name; break }
    }
    if {$found eq ""} {
      sta::unset_power_pin_activity $pin
      continue
    }
    lassign [dict get $activity $found] density duty
    if {$invert} { set duty [expr {1.0 - $duty}] }
    sta::set_power_pin_activity $pin [expr {$density * 1e9}] $duty
    incr annotated
    set driver [get_full_name $pin]
    incr reached [expr {[dict exists $net_pins $driver] ? [dict get $net_pins $driver] : 1}]
    if {$kind eq "flop"} { incr flop_hits } else { incr net_hits }
  }
  foreach item $ports {
    lassign $item port name loads
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      sta::set_power_input_port_activity $port [expr {$density * 1e9}] $duty
      incr annotated
      incr reached $loads
    }
  }
  puts [format "%s: %d of %d flop outputs, %d other drivers and the input ports annotated" \
            $run $flop_hits $flops $net_hits]
  puts [format "%s: %d of %d pins (%.1f%%) annotated, %d (%.1f%%) on annotated nets, the rest propagated" \
            $run $annotated $pin_count [expr {100.0 * $annotated / $pin_count}] \
            $reached [expr {100.0 * $reached / $pin_count}]]
  if {$flop_hits < $flops_needed * $flops} {
    fail "$run: only $flop_hits of $flops flop outputs have activity from the trace"
    continue
  }

  foreach group {broadcast clock ungated rest leakage macros} { dict set power $run $group 0.0 }
  if {![info exists top_power]} {
    set top_power [dict create]
    set top_count [dict create]
    set clock_power [dict create]
    set clock_count [dict create]
  }
  foreach unit [concat broadcast clock $units top] { dict set unit_power $run $unit 0.0 }
  foreach cell $cells {
    set name  [get_full_name $cell]
    set group [dict get $group_of $name]
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    if {$group eq "macros"} {
      dict set power $run macros [expr {[dict get $power $run macros] + $total}]
    } else {
      dict set power $run $group [expr {[dict get $power $run $group] + $internal + $switching}]
      dict set power $run leakage [expr {[dict get $power $run leakage] + $leakage}]
      set unit [dict get $unit_of $name]
      dict set unit_power $run $unit [expr {[dict get $unit_power $run $unit] + $internal + $switching}]
      if {$group eq "clock"} {
        set master [dict get $master_of $name]
        if {[is_gate $master]} {
          set part gates
        } elseif {[dict get $clock_cells $name]} {
          set part below
        } else {
          set part "above [regsub {_?[0-9].*$} $name {}]"
        }
        if {![dict exists $clock_power $run $part]} { dict set clock_power $run $part 0.0 }
        dict set clock_power $run $part [expr {[dict get $clock_power $run $part] + $internal + $switching}]
        if {$run eq [lindex $runs 0]} { dict incr clock_count $part }
      }
      if {$unit eq "top"} {
        set kind [regsub {[0-9_].*$} $name ""]
        if {![dict exists $top_power $run $kind]} { dict set top_power $run $kind 0.0 }
        dict set top_power $run $kind [expr {[dict get $top_power $run $kind] + $internal + $switching}]
        if {$run eq [lindex $runs 0]} { dict incr top_count $kind }
      }
    }
  }
  set cells_total 0.0
  foreach group {broadcast clock ungated rest leakage} {
    set cells_total [expr {$cells_total + [dict get $power $run $group]}]
  }
  dict set power $run cells $cells_total
}

# ============================================================================
# Table and ratios
# ============================================================================

set names [dict keys $power]
puts ""
puts [format "%-28s%s" "power (mW)" [join [lmap run $names {format "%12s" $run}] ""]]
foreach {group label} {
  broadcast "broadcast stage"
  clock     "clock network"
  ungated   "ungated flops"
  rest      "rest of the logic"
  leakage   "leakage"
  cells     "standard cells"
  macros    "macros (not in the ratios)"
} {
  set row [format "%-28s" $label]
  foreach run $names {
    append row [format "%12.3f" [expr {1e3 * [dict get $power $run $group]}]]
  }
  puts $row
}
puts ""

lassign $runs full - half - idle -
foreach {run limit} [list $idle $idle_limit $half $half_limit] {
  if {![dict exists $power $run] || ![dict exists $power $full]} {
    fail "$run / $full: a run was not measured"
    continue
  }
  set reference [dict get $power $full cells]
  if {$reference <= 0.0} {
    fail "$full: no standard-cell power"
    continue
  }
  set ratio [expr {100.0 * [dict get $power $run cells] / $reference}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  puts [format "%-12s / %-10s %6.1f%%   limit %5.1f%%   %s" $run $full $ratio $limit $verdict]
  if {$ratio > $limit} {
    fail [format "%s is %.1f%% of %s, above %.1f%%" $run $ratio $full $limit]
  }
}

if {$report ne ""} {
  source [file dirname [info script]]/power_report.tcl
}

if {[llength $failures]} {
  puts "power_ratio: FAIL"
  exit 1
}
puts "power_ratio: PASS"
