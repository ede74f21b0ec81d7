# ----------------------------------------------------------------------------
# eco_vt.tcl  Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------

# The kit draws each cell with the same outline and pin shapes in every
# threshold voltage, so a swap leaves every wire as it is and needs no new
# route. Setup misses at the slow corner take a faster cell and hold misses
# at the fast corner a slower one. A swap stands only when its endpoint
# gains and the other corner keeps its worst slack and its margin.
# ECO_IN and ECO_OUT name the databases, ECO_SPEF the router's parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# With both corners loaded, a generated clock takes the slow corner's
# latency at the fast corner too, so only paths between master clocks are
# judged here.
set ::clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend ::clocks $clock
  }
}

set block        [ord::get_db_block]
# Sign-off's own extraction of the final database put run r25's setup
# slack 7.3 ps below this session's figure.
set setup_margin 12.0
set hold_margin  3.0
set report_file  $::env(REPORTS_DIR)/5_4_eco_vt.rpt
set report       [open $report_file w]

proc note {message} {
  global report
  puts "eco_vt: $message"
  puts $report $message
}

# Masters by threshold voltage
set vt_order {R L SL}

proc vt_master {inst step} {
  global vt_order
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return NULL
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $vt_order $index]]
}

# Clock buffers, inverters and gates drive a clock net, and a swap there
# moves every register behind them, so only data cells are swapped.
proc is_data_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc corner_slack {side corner} {
  set worst [lindex [find_timing_paths -from $::clocks -to $::clocks -path_delay $side \
                         -corner $corner -sort_by_slack] 0]
  if {$worst eq ""} {
    error "eco_vt: no $side path at the $corner corner"
  }
  return [get_property $worst slack]
}

proc endpoint_slack {pin side corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  return [get_property $path slack]
}

# Database instance of a pin, whose name may hold escaped brackets
proc pin_inst {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return NULL
  }
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Cells of an endpoint's worst path, the slowest stage first
proc path_cells {pin side corner} {
  set path   [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  set start  [get_full_name [get_property $path startpoint]]
  set stages {}
  set last   ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival   [get_property $point arrival]
    if {$last eq "" && [get_full_name $point_pin] ne $start} continue
    if {[get_property $point_pin direction] eq "output" && $last ne ""} {
      set inst [pin_inst $point_pin]
      if {$inst ne "NULL" && [is_data_cell $inst]} {
        lappend stages [list [expr {$arrival - $last}] $inst]
      }
    }
    set last $arrival
  }
  return [lmap stage [lsort -real -decreasing -index 0 $stages] {lindex $stage 1}]
}

# Worst slack of each guard, a list of side, corner and margin
proc guard_slacks {guards} {
  return [lmap {side corner margin} $guards {corner_slack $side $corner}]
}

proc guards_hold {guards before after} {
  foreach {side corner margin} $guards was $before now $after {
    if {$now < min($was, $margin)} {
      return 0
    }
  }
  return 1
}

# Buffer or gate that drives a register's clock pin
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        return [$load getInst]
      }
    }
  }
  return NULL
}

# Leaf buffer of a register and the buffers above it, up to count cells and
# never past a clock gate. In run r27 one scan path missed hold by 0.7 ps
# at FF with its launch leaf already RVT and its capture leaf SLVT, while
# a halfway buffer above the capture leaf gave 62 ps of its delay.
proc clock_buffers_above {inst count} {
  set cell [clock_driver $inst]
  if {$cell eq "NULL"} {
    return {}
  }
  set cells [list $cell]
  while {[llength $cells] < $count && [string match "BUF*" [[$cell getMaster] getName]]} {
    set net [[$cell findITerm A] getNet]
    if {$net eq "NULL"} break
    set cell NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq "NULL" || ![string match "BUF*" [[$cell getMaster] getName]]} break
    lappend cells $cell
  }
  return $cells
}

# One pass over the endpoints below the margin. step is +1 for a faster cell,
# -1 for a slower one.
proc swap_pass {side corner margin step guards} {
  set swaps 0
  set ends [find_timing_paths -from $::clocks -to $::clocks -path_delay $side -corner $corner \
                -group_path_count 200 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  set pins [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set before [endpoint_slack $pin $side $corner]

    # A hold path of cells that are all of the slowest voltage can still
    # gain from its capture register in either voltage, through the
    # register's hold time, and from the leaf buffers of its clocks, a
    # slower one at the launch register or a faster one at the capture
    # register. The guards then take in every path of the leaf's registers.
    set trials {}
    foreach inst [path_cells $pin $side $corner] {
      lappend trials [list $inst $step]
    }
    set end [pin_inst $pin]
    if {$side eq "min" && $end ne "NULL" && [is_data_cell $end]} {
      set path  [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0]
      set start [pin_inst [get_property $path startpoint]]
      lappend trials [list $end 1] [list $end -1]
      if {$start ne "NULL"} {
        foreach cell [clock_buffers_above $start 3] {
          lappend trials [list $cell -1]
        }
      }
      foreach cell [clock_buffers_above $end 3] {
        lappend trials [list $cell 1]
      }
    }
    foreach trial $trials {
      lassign $trial inst inst_step
      if {$before >= $margin} break
      set master [vt_master $inst $inst_step]
      if {$master eq "NULL"} continue
      set old          [$inst getMaster]
      set guard_before [guard_slacks $guards]
      $inst swapMaster $master
      set after        [endpoint_slack $pin $side $corner]
      if {$after > $before + 0.1 &&
          [guards_hold $guards $guard_before [guard_slacks $guards]]} {
        note [format "%-5s %-40s %-28s -> %-28s %s %6.1f -> %6.1f ps" $side \
                  [$inst getName] [$old getName] [$master getName] $name $before $after]
        set before $after
        incr swaps
      } else {
        $inst swapMaster $old
      }
    }
  }
  return $swaps
}

# ============================================================================
# Before
# ============================================================================

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
note [format "before: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
          [corner_slack max slow] [corner_slack min fast] [corner_slack min slow]]

# ============================================================================
# Setup at the slow corner, then hold at the fast one
# ============================================================================

for {set pass 1} {$pass <= 3} {incr pass} {
  set swaps [swap_pass max slow $setup_margin 1 \
                 [list min fast $hold_margin min slow $hold_margin]]
  note "setup pass $pass: $swaps swaps"
  if {$swaps == 0} break
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set swaps [swap_pass min fast $hold_margin -1 \
                 [list max slow $setup_margin min fast $hold_margin min slow $hold_margin]]
  note "hold pass $pass: $swaps swaps"
  if {$swaps == 0} break
}

# ============================================================================
# Slew at the slow corner
# ============================================================================

# The repair after global routing keeps data pins 30% inside the Liberty
# limit of 320 ps, and still one pin in run r26 came out at 324.2 ps once
# routed: a BUFx5 drove 135 um of wire to a buffer and four registers, on
# which the global routes had given 221 ps. A faster threshold voltage of
# the driver drives the same wire harder (314 ps there with the SLVT cell).
# Every data pin within 3% of its limit (320 ps for the cells, 227 ps for
# the SRAM views) takes that swap on its driver, one step at a time, kept
# only when the pin gains and the timing guards hold. The guards above
# time only the master clocks, so the hold of every path through the
# driver is guarded as well, whatever its clocks.
set cell_slew_aim  310.0
set macro_slew_aim 220.0
set slew_guards [list max slow $setup_margin min fast $hold_margin min slow $hold_margin]

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc pin_slew_aim {pin} {
  set inst [pin_inst $pin]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return $::macro_slew_aim
  }
  return $::cell_slew_aim
}

proc slow_data_pins {} {
  set floor [expr {min($::cell_slew_aim, $::macro_slew_aim)}]
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew < $floor} {
      set slew [get_property $pin slew_max_fall]
      if {$slew eq "" || $slew < $floor} continue
    }
    if {[pin_slew $pin] < [pin_slew_aim $pin]} continue
    set dbnet [[ord::get_db_block] findNet [get_full_name $net]]
    if {$dbnet ne "NULL" && [$dbnet getSigType] eq "CLOCK"} continue
    lappend found $pin
  }
  return $found
}

proc net_driver_pin {pin} {
  return [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
}

proc through_hold {driver_pin} {
  set slacks {}
  foreach corner {fast slow} {
    set path [lindex [find_timing_paths -through $driver_pin -path_delay min -corner $corner] 0]
    lappend slacks [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
  }
  return $slacks
}

proc through_hold_kept {before after} {
  foreach was $before now $after {
    if {$now < min($was, $::hold_margin)} {
      return 0
    }
  }
  return 1
}

set slow_pins [slow_data_pins]
note "slew: [llength $slow_pins] data pins within 3% of their limit"
set slew_swaps 0
foreach pin $slow_pins {
  set name       [get_full_name $pin]
  set aim        [pin_slew_aim $pin]
  set before     [pin_slew $pin]
  set driver_pin [net_driver_pin $pin]
  set driver     [expr {$driver_pin eq "" ? "NULL" : [pin_inst $driver_pin]}]
  while {$driver ne "NULL" && $before >= $aim} {
    set master [vt_master $driver 1]
    if {$master eq "NULL"} break
    set old          [$driver getMaster]
    set guard_before [guard_slacks $slew_guards]
    set hold_before  [through_hold $driver_pin]
    $driver swapMaster $master
    set after [pin_slew $pin]
    if {$after < $before - 0.1 &&
        [guards_hold $slew_guards $guard_before [guard_slacks $slew_guards]] &&
        [through_hold_kept $hold_before [through_hold $driver_pin]]} {
      note [format "slew  %-40s %-28s -> %-28s %s %6.1f -> %6.1f ps" \
                [$driver getName] [$old getName] [$master getName] $name $before $after]
      set before $after
      incr slew_swaps
    } else {
      $driver swapMaster $old
      break
    }
  }
  if {$before >= $aim} {
    note [format "slew: %s still at %.1f ps, aim %.1f ps" $name $before $aim]
  }
}
note "slew: $slew_swaps swaps, [llength [slow_data_pins]] data pins still within 3% of their limit"

# ============================================================================
# After
# ============================================================================

# A swap must leave every cell where it stood.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] ||
      [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    error "eco_vt: $name was added or moved"
  }
}
note [format "after: setup %.1f ps at slow, hold %.1f ps at fast" \
          [corner_slack max slow] [corner_slack min fast]]

# The timer kept the parasitics through the swaps. Read again, they must
# give the same slack.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
note [format "after, parasitics read again: setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
          [corner_slack max slow] [corner_slack min fast] [corner_slack min slow]]
report_tns -max -digits 1
report_tns -min -digits 1
close $report
write_db $::env(ECO_OUT)
