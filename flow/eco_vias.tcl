# ----------------------------------------------------------------------------
# eco_vias.tcl  Supply via stacks that the router left in violation
# ----------------------------------------------------------------------------

# A violation between a signal wire and a via stack of the grid, which the
# router could not clear, is removed with the stack from the M2 rail to the
# M5 strap. The rail keeps a stack at every other strap crossing, 5.4 um
# apart, and the sign-off drop analysis sees the grid without it. Any other
# violation is left for the report. ECO_IN and ECO_OUT name the databases.

read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stack_layers {M2 M3 M4 M5}

set output [open $::env(REPORTS_DIR)/5_4_eco_vias.rpt w]
proc note {message} {
  global output
  puts "eco_vias: $message"
  puts $output $message
}

# Violations of the router's last iteration
set violations {}
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    lappend violations [dict create type [string trim $type] sources {}]
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set last [lindex $violations end]
    dict set last sources [string trim $sources]
    lset violations end $last
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
    set last [lindex $violations end]
    dict set last box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    dict set last layer $layer
    lset violations end $last
  } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
    error "eco_vias: unread line in the router report: $line"
  }
}
close $channel
note "[llength $violations] violations in the router report"

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc box_of {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

# Layers that a via or a fill shape of the grid occupies
proc shape_layers {sbox} {
  if {![$sbox isVia]} {
    return [list [[$sbox getTechLayer] getName]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc in_stack {sbox} {
  foreach layer [shape_layers $sbox] {
    if {$layer ni $::stack_layers} {
      return 0
    }
  }
  return 1
}

set removed 0
set left    0
foreach violation $violations {
  set supply {}
  set signal {}
  foreach source [dict get $violation sources] {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net eq "NULL"} {
      error "eco_vias: $source matches no net"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply $net
    } else {
      lappend signal $net
    }
  }
  set text "[dict get $violation type] on [dict get $violation layer], [dict get $violation sources]"
  if {[llength $supply] != 1 || [llength $signal] == 0 ||
      [dict get $violation layer] ni $stack_layers} {
    note "left: $text"
    incr left
    continue
  }

  # Vias and fill of the supply net at the violation, then every shape of
  # the same stack, which shares their centre
  set net    [lindex $supply 0]
  set bloat  [expr {round(0.002 * $dbu)}]
  lassign [dict get $violation box] x0 y0 x1 y1
  set area   [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
      lappend shapes $sbox
    }
  }
  set centres {}
  foreach sbox $shapes {
    if {[dict get $violation layer] in [shape_layers $sbox] && [overlaps [box_of $sbox] $area]} {
      lappend centres [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                           [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    }
  }
  if {[llength $centres] == 0} {
    note "left, no grid via at the violation: $text"
    incr left
    continue
  }
  set tolerance [expr {round(0.01 * $dbu)}]
  set stack {}
  foreach sbox $shapes {
    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($x - $cx) <= $tolerance && abs($y - $cy) <= $tolerance && [in_stack $sbox]} {
        lappend stack $sbox
        break
      }
    }
  }
  set stack [lsort -unique $stack]
  foreach sbox $stack {
    set name [expr {[$sbox isVia] ? [join [shape_layers $sbox] -] : "fill [shape_layers $sbox]"}]
    note [format "removed %s %s at %.3f %.3f um" [$net getName] $name \
              [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
              [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]]
    odb::dbSBox_destroy $sbox
    incr removed
  }
  note "cleared: $text"
}

note "$removed grid shapes removed, $left violations left"
close $output
write_db $::env(ECO_OUT)
