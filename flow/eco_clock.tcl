# ----------------------------------------------------------------------------
# eco_clock.tcl  Faster clock cells above late port registers
# ----------------------------------------------------------------------------

# A gated group whose own subtree is slower than the target has no delay
# that balancing can take away. In run r25 the operand port's two entry
# groups (534 port registers along the west edge) stood 65 to 78 ps after
# the mean at the slow corner on global routes, against 58.8 ps allowed.
# Here the clock cells that feed only late registers take the next faster
# threshold voltage, which keeps every wire, so no route is needed. A cell
# is swapped only when every register behind it stands at least
# early_bound ps after the mean, so that no group becomes early.
# ECO_IN and ECO_OUT name the databases, ECO_SPEF the router's parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

set block       [ord::get_db_block]
set late_limit  45.0
set early_bound 10.0
set report      [open $::env(REPORTS_DIR)/5_4_eco_clock.rpt w]

proc note {message} {
  global report
  puts "eco_clock: $message"
  puts $report $message
}

proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return NULL
  }
  set next [dict get {R L L SL} $vt]
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
}

# Registers behind a clock cell, at any depth
proc registers_below {inst} {
  set found {}
  set pending [list [[$inst findITerm [expr {[balance_is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[balance_is_register $load]} {
        lappend found $load
      } elseif {[balance_is_gate $load] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[balance_is_buffer $load]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Clock cells from a register's clock pin up to the root
proc clock_path {register} {
  set cells {}
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [balance_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[balance_is_gate $inst]} {
      lappend cells $inst
      set net [[$inst findITerm CLK] getNet]
    } elseif {[balance_is_buffer $inst]} {
      lappend cells $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}

set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set mean [eco_mean_arrival]
  set late [eco_late_ports $late_limit]
  note [format "round %d: mean %.1f ps at the slow corner, %d port registers more than %.1f ps after it" \
          $round $mean [llength $late] $late_limit]
  if {[llength $late] == 0} break

  set candidates [dict create]
  foreach register $late {
    foreach cell [clock_path $register] {
      dict set candidates [$cell getName] $cell
    }
  }
  set changed 0
  dict for {name cell} $candidates {
    set master [faster_master $cell]
    if {$master eq "NULL"} continue
    set earliest 1e9
    foreach register [registers_below $cell] {
      set arrival [balance_arrival $register CLK]
      if {$arrival ne ""} {
        set earliest [expr {min($earliest, $arrival - $mean)}]
      }
    }
    if {$earliest < $early_bound} continue
    note [format "%s %s to %s, registers behind it from %+.1f ps" $name \
            [[$cell getMaster] getName] [$master getName] $earliest]
    $cell swapMaster $master
    incr changed
  }
  incr swapped $changed
  if {$changed == 0} break
}

# Slow edges inside the tree
# A halfway buffer of the tree above the gates drove loads on both sides of
# it, one 157 um away, with 366 ps of slew at the slow corner against the
# 320 ps of the Liberty limit (run r25). Its driver takes the next faster
# threshold voltage, which drives harder on the same wire.
set slew_limit 290.0
foreach inst [$block getInsts] {
  if {![balance_is_buffer $inst] && ![balance_is_gate $inst]} continue
  set pin [expr {[balance_is_gate $inst] ? "CLK" : "A"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [get_property [get_pins [$inst getName]/$pin] slew_max_rise]
  if {$slew eq "" || $slew < $slew_limit} continue
  set driver [balance_driver $net]
  if {$driver eq ""} continue
  set master [faster_master [$driver getInst]]
  if {$master eq "NULL"} {
    note [format "%s sees %.1f ps, and its driver has no faster cell" [$inst getName] $slew]
    continue
  }
  note [format "%s sees %.1f ps, driver %s to %s" [$inst getName] $slew \
          [[$driver getInst] getName] [$master getName]]
  [$driver getInst] swapMaster $master
  incr swapped
}

# Slow register edges
# Sign-off allows 60 ps at TT on a register's clock pin, about 65 ps at SS.
# The global-route pass of the tree gives a slow leaf's long branches a
# buffer of their own, and a leaf that still gives a register more than
# register_limit on the extracted routes takes the next faster threshold
# voltage here, once. In run r26 that took one pin from 76.6 to 73.7 ps at
# SS, which is not enough alone. Gates are left out, since a faster leaf
# above a gate moves every register below it.
set register_limit 62.0
set faster_leaves [dict create]
foreach inst [$block getInsts] {
  if {![balance_is_register $inst]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $faster_leaves [$net getName]]} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  if {$slew eq "" || $slew < $register_limit} continue
  set driver [balance_driver $net]
  if {$driver eq ""} continue
  dict set faster_leaves [$net getName] 1
  set master [faster_master [$driver getInst]]
  if {$master eq "NULL"} {
    note [format "%s sees %.1f ps, and its leaf has no faster cell" [$inst getName] $slew]
    continue
  }
  note [format "%s sees %.1f ps, leaf %s to %s" [$inst getName] $slew \
          [[$driver getInst] getName] [$master getName]]
  [$driver getInst] swapMaster $master
  incr swapped
}

set mean [eco_mean_arrival]
note [format "%d clock cells swapped, %d port registers still more than 58.8 ps after the mean" \
        $swapped [llength [eco_late_ports 58.8]]]
close $report
write_db $::env(ECO_OUT)
