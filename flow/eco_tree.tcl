# ----------------------------------------------------------------------------
# eco_tree.tcl  Clock pin repairs on the routed database
# ----------------------------------------------------------------------------

# Two clock faults of run r28 need a route. A port register clocked far
# before the mean clock arrival gets a chain of delay buffers at its clock
# pin. A register that sees a slow clock edge joins a nearby leaf of its
# own clock gate, and the registers left over on a leaf get a second buffer
# of the same master, fed from the leaf's own input and placed among them.
# Every other cell keeps its place, and the nets that changed lose their
# wires before the block is routed again. ECO_IN and ECO_OUT name the
# databases, ECO_SPEF the router's parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]
source [file join [file dirname [info script]] fastroute.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_4_eco_tree.rpt w]

proc note {message} {
  global report
  puts "eco_tree: $message"
  puts $report $message
}

# Nets whose wires must go, by name
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# ============================================================================
# Early port registers
# ============================================================================

# The sign-off allows 58.8 ps either side of the mean. u_score_scale/reset_q
# sat on a free leaf of its own, 94 ps before the mean at SS in run r28, and
# the route stage's port pass moves only late registers. A BUFx4 of the
# tree's delay chains adds about 35 ps at SS on a short wire, 20 ps at FF.
# The chain is cut short where the register's own hold slack would not
# cover its delay.
set early_limit  45.0
set buffer_delay 35.0
set hold_reserve 20.0
set chains {}
set mean [eco_mean_arrival]
foreach register [eco_late_ports 1e9 $early_limit] {
  set offset [expr {[balance_arrival $register CLK] - $mean}]
  set clock_pin [$register findITerm CLK]
  set count [expr {int(round(-$offset / $buffer_delay))}]
  set hold [get_property [get_pins [$register getName]/D] slack_min]
  while {$count > 0 && $count * $buffer_delay + $hold_reserve > $hold} {
    incr count -1
  }
  note [format "%s %+.1f ps from the mean, hold %.1f ps at D, %d delay buffers" \
          [$register getName] $offset $hold $count]
  if {$count > 0} {
    lappend chains [list $clock_pin $count]
  }
}

# ============================================================================
# Slow register edges
# ============================================================================

# The sign-off allows 60 ps at TT on a register's clock pin. In run r28 the
# pins read 4.6 to 6.2 ps lower at TT after the ECO's threshold-voltage
# swaps than at SS here, so 66 ps at SS is the bound. Two kinds of leaf
# missed it there: a lane 0 align leaf with 19 registers spread up to 27 um
# from it (71.3 ps at SS), and a lane 1 key-capture leaf with one register
# 39 um away (94.1 ps).
set slew_bound 66.0
set chained [dict create]
foreach item $chains {
  dict set chained [[[lindex $item 0] getInst] getName] 1
}
set slow {}
foreach inst [$block getInsts] {
  if {![balance_is_register $inst] || [dict exists $chained [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  if {$slew eq "" || $slew < $slew_bound} continue
  lappend slow [list $clock_pin $slew]
}
set slow [lsort -real -decreasing -index 1 $slow]

proc domain_name {iterm} {
  set gate [balance_gate_above $iterm]
  expr {$gate eq {} ? "free" : [$gate getName]}
}

# Leaf nets that a slow register may join: driven by a tree buffer, not a
# delay chain, with registers below the same clock gate.
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [balance_driver $net]
  if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} continue
  set driver_name [[$driver getInst] getName]
  if {[string match "*delaybuf*" $driver_name] || [string match "clkbal_*" $driver_name]} continue
  set values {}
  set domain ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![balance_is_register [$iterm getInst]]} continue
    set arrival [balance_arrival [$iterm getInst] CLK]
    if {$arrival eq ""} continue
    lappend values $arrival
    set domain [domain_name $iterm]
  }
  if {[llength $values] == 0} continue
  lappend leaf_nets [list $net [$driver getInst] $domain [balance_percentile $values 0.5]]
}

# A register that changes leaf moves its clock edge by shift ps. Its own
# paths must absorb that at every loaded corner, with the SS shift taken for
# each, which is the largest, and 10 ps more, because the faster edge also
# shortens its clock-to-output.
proc shift_fits {inst shift} {
  set margin [expr {abs($shift) + 10.0}]
  set name [$inst getName]
  set launch  [expr {$shift < 0 ? "slack_min" : "slack_max"}]
  set capture [expr {$shift < 0 ? "slack_max" : "slack_min"}]
  foreach {pins property} [list {QN Q} $launch {D SI} $capture] {
    foreach pin $pins {
      if {[$inst findITerm $pin] eq "NULL"} continue
      set slack [get_property [get_pins $name/$pin] $property]
      if {$slack ne "" && $slack < $margin} {
        return 0
      }
    }
  }
  return 1
}

# A slow register joins the nearest leaf of its own gate whose buffer lies
# within 12 um and whose registers are clocked between 75 ps before and 25
# ps after it, at most three on each leaf. That changes no cell, so only
# the two nets are routed again. In run r28 lane 1's key-capture register
# had a leaf of its gate 5.2 um away clocked 70 ps earlier, and one of lane
# 0's align registers one 7.5 um away clocked 13 ps earlier. The others
# get a second leaf buffer.
set reach [expr {12.0 * $dbu}]
set taken [dict create]
set split [dict create]
set emptied {}
set reattached {}
foreach item $slow {
  lassign $item clock_pin slew
  set inst    [$clock_pin getInst]
  set current [$clock_pin getNet]
  set domain  [domain_name $clock_pin]
  set arrival [balance_arrival $inst CLK]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance $reach
  foreach leaf $leaf_nets {
    if {$arrival eq ""} break
    lassign $leaf net driver net_domain median
    if {$net_domain ne $domain || $net eq $current} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3} continue
    set shift [expr {$median - $arrival}]
    if {$shift < -75.0 || $shift > 25.0} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance >= $best_distance || ![shift_fits $inst $shift]} continue
    set best $leaf
    set best_distance $distance
  }
  if {$best eq ""} {
    dict lappend split [$current getName] $item
    continue
  }
  lassign $best net driver net_domain median
  dict incr taken [$net getName]
  lappend emptied $current
  note [format "%s %.1f ps at SS joins %s, %.1f um from its buffer, edge %+.1f ps" \
          [$inst getName] $slew [$net getName] [expr {$best_distance / double($dbu)}] \
          [expr {$median - $arrival}]]
  lappend reattached [list $clock_pin $current $net]
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers
global_route -start_incremental

foreach item $chains {
  lassign $item clock_pin count
  set net [$clock_pin getNet]
  touch $net
  balance_insert_chain $net [list $clock_pin] $count eco
  set net [$clock_pin getNet]
  while {1} {
    touch $net
    set driver [[balance_driver $net] getInst]
    if {![string match "clkbal_eco_*" [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}

foreach item $reattached {
  lassign $item clock_pin old new
  touch $old
  touch $new
  balance_move_load $clock_pin $new
}

dict for {name loads} $split {
  set net    [$block findNet $name]
  set driver [[balance_driver $net] getInst]
  if {![balance_is_buffer $driver]} {
    note "$name: [llength $loads] slow registers, driven by [$driver getName], left"
    continue
  }
  set sum_x 0
  set sum_y 0
  set worst 0.0
  foreach load $loads {
    lassign $load iterm slew
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $slew)}]
  }
  set place [balance_off_macro [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set input  [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkleaf_eco_[incr ::balance_serial]"]
  set out    [odb::dbNet_create $block "[$buffer getName]_net"]
  $out setSigType CLOCK
  foreach load $loads {
    balance_move_load [lindex $load 0] $out
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  touch $net

  touch $input
  touch $out
  note [format "%s: %d registers up to %.1f ps moved to %s %s at %.1f %.1f um" \
          $name [llength $loads] $worst [$buffer getName] [[$buffer getMaster] getName] \
          [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}

# Leaf buffers left without a load come out, up the chain, and the first
# net that stays is routed again.
set ::balance_pruned [dict create]
foreach name [lsort -unique [concat [lmap net $emptied {$net getName}] [dict keys $split]]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
  set chain {}
  while {$net ne "NULL"} {
    lappend chain [$net getName]
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  balance_prune [$block findNet $name]
  foreach link $chain {
    if {[dict exists $::balance_pruned $link]} {
      dict unset touched $link
      note "$link left without a load, its buffer removed"
    } else {
      touch [$block findNet $link]
      break
    }
  }
}

# ============================================================================
# Placement and route
# ============================================================================

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match "clkbal_eco_*" [$inst getName]] || [string match "clkleaf_eco_*" [$inst getName]]} {
    lappend new_cells $inst
  }
}
note "[llength $new_cells] cells added, [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  close $report
  write_db $::env(ECO_OUT)
  exit
}

# M2 shapes of signal wires within a window, x0 y0 x1 y1 net
proc wire_boxes {x0 y0 x1 y1} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set segment  [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box xMin] > $x1 + 2000 || [$box xMax] < $x0 - 2000 ||
        [$box yMin] > $y1 + 2000 || [$box yMax] < $y0 - 2000} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
          }
          if {[[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2"} continue
        } elseif {[[$shape getTechLayer] getName] ne "M2"} {
          continue
        }
        if {[$shape xMin] > $x1 || [$shape xMax] < $x0 || [$shape yMin] > $y1 || [$shape yMax] < $y0} continue
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net]
      }
    }
  }
  return $boxes
}

# Signal pins of a master on M1, relative to its origin: x0 y0 x1 y1
proc pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0} continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M1"} continue
        lappend boxes [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
      }
    }
  }
  return $boxes
}

# Nets whose M2 wires leave a pin no free M2 track: the pin's height less
# every M2 shape over it, widened by one spacing, must keep a wire width.
proc blocking_nets {pins boxes cx cy height orient} {
  set nets {}
  foreach pin $pins {
    lassign $pin a b c d
    if {$orient eq "MX"} {
      lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
    }
    set px0 [expr {$cx + $a - 40}]
    set px1 [expr {$cx + $c + 40}]
    set py0 [expr {$cy + $b}]
    set py1 [expr {$cy + $d}]
    set spans {}
    set over {}
    foreach box $boxes {
      lassign $box e f g h net
      if {$e >= $px1 || $g <= $px0 || $f >= $py1 || $h <= $py0} continue
      lappend spans [list [expr {$f - 18}] [expr {$h + 18}]]
      lappend over $net
    }
    set free 0
    set low $py0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span f h
      if {$f - $low >= 18} {
        set free 1
        break
      }
      set low [expr {max($low, $h)}]
    }
    if {$py1 - $low >= 18} {
      set free 1
    }
    if {!$free} {
      lappend nets {*}$over
    }
  }
  lsort -unique $nets
}

# Free sites within radius um of x y, with the fewest nets blocking a pin
# and then the nearest. Returns x y orient and the blocking nets.
proc free_spot {master x y radius} {
  set block  [ord::get_db_block]
  set reach  [expr {int($radius * [$block getDbUnitsPerMicron])}]
  set width  [$master getWidth]
  set height [$master getHeight]
  set x0 [expr {$x - $reach}]
  set y0 [expr {$y - $reach}]
  set x1 [expr {$x + $reach}]
  set y1 [expr {$y + $reach}]
  set boxes [wire_boxes $x0 $y0 $x1 $y1]
  set pins  [pin_boxes $master]

  # cells in the window, fillers counted as free
  set taken {}
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] > $x1 || [$box xMax] < $x0 || [$box yMin] > $y1 || [$box yMax] < $y0} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set best {}
  set best_cost 1e9
  set best_distance 1e12
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {$row_y < $y0 || $row_y > $y1} continue
    set step [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + (max($x0, [$row_box xMin]) - [$row_box xMin]) / $step * $step}]
    for {set cx $start} {$cx + $width <= min($x1, [$row_box xMax])} {incr cx $step} {
      set distance [expr {abs($cx - $x) + abs($row_y - $y)}]
      set free 1
      foreach box $taken {
        lassign $box a b c d
        if {$a < $cx + $width && $c > $cx && $b < $row_y + $height && $d > $row_y} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set nets [blocking_nets $pins $boxes $cx $row_y $height [$row getOrient]]
      set cost [llength $nets]
      if {$cost < $best_cost || ($cost == $best_cost && $distance < $best_distance)} {
        set best [list $cx $row_y [$row getOrient] $nets]
        set best_cost $cost
        set best_distance $distance
      }
    }
  }
  return $best
}

# A new cell goes to the free sites within 4 um of its aim where every
# signal pin keeps a free M2 track over it. In run r29 lane 0's second
# leaf buffer was placed under M2 wires of product_exponents[227] and
# [229], which the router held fixed, and two shorts were left at its pins.
# The router's other nets keep their wires, so a pin under them has no way
# out.
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set spot [free_spot [$inst getMaster] $x $y 4.0]
  if {$spot eq {}} {
    error "eco_tree: no free sites within 4 um of [$inst getName]"
  }
  lassign $spot spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus PLACED
}

# Only the new cells move. A moved cell's pin under another net's wire left
# the router without an access point (DRT-1231) in a trial on run r11.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_cells $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "%s placed at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}]]
}

# A pin that the legalizer left under other nets' M2 wires takes those
# nets into the route.
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set boxes [wire_boxes [expr {$x - 2000}] [expr {$y - 2000}] [expr {$x + 2000}] [expr {$y + 2000}]]
  set master [$inst getMaster]
  foreach net [blocking_nets [pin_boxes $master] $boxes $x $y [$master getHeight] [$inst getOrient]] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      error "eco_tree: [$inst getName] is under clock net [$net getName]"
    }
    touch $net
    note "[$net getName] over a pin of [$inst getName], routed again"
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router takes every net with guides as its own. With the guides of the
# whole block it routed run r28's database again from its first pass, 681
# violations after 20 minutes, and stopped in its third pass on a scan pin
# of an untouched cell without an access point (DRT-1231), as in run r11.
# Only the changed nets keep their guides, and the router makes two passes,
# because its third stopped with DRT-1231 on the scan pins of
# u_normalize_pass/u_reciprocal/residual_base[2] and
# u_row_normalizer/term_exp[10], untouched cells, in run r29. The router
# reports about 600 violations on the wires that it reads back from run
# r28's database (metal spacing on M1 and M2 beside clock nets), where the
# sign-off's DRC found none. A violation on a changed net or a new cell
# fails the stage.
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} {
    incr guided
    continue
  }
  $net clearGuides
}
note "guides kept on $guided nets"

set arguments {}
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_tree_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 1 -verbose 1 {*}$arguments

# Violations on the changed nets
# Any violation on a changed net or a new cell fails the stage, and a short
# anywhere. The router's other reports on read-back wires are left to the
# sign-off's DRC. The report's names carry no escapes, the database's do.
set names {}
foreach name [concat [dict keys $touched] [lmap inst $new_cells {$inst getName}]] {
  lappend names [string map {\\ {}} $name]
}
set total 0
set own 0
set type ""
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    incr total
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim [string map {\\ {}} $sources]]] {
      set name [regsub {^(net|inst|iterm):} $source {}]
      if {$type eq "Short" || [lsearch -exact $names $name] >= 0} {
        incr own
        note "$type on $source"
        break
      }
    }
  }
}
close $channel
note "$total router violations reported, $own shorts or on changed nets or new cells"
if {$own > 0} {
  error "eco_tree: $own router violations are shorts or on changed nets or new cells, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
  error "eco_tree: nets left unrouted"
}
close $report
write_db $::env(ECO_OUT)
