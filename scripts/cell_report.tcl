# ----------------------------------------------------------------------------
# cell_report.tcl  Cells by unit, SLVT share and gated flops
# ----------------------------------------------------------------------------
# usage: openroad -exit -no_splash scripts/cell_report.tcl
#   with DATABASE set to an .odb; LIMITS=1 fails on the SLVT and gating targets

set database $::env(DATABASE)
set check_limits [expr {[info exists ::env(LIMITS)] && $::env(LIMITS) == 1}]

read_db $database
set block [ord::get_db_block]

# ============================================================================
# Cells by unit
# ============================================================================

array set unit_cells {}
array set unit_area {}
set total_cells 0
set slvt_cells 0
set flops {}
set physical 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] \
              || [string match "DECAP*" $name]} {
    incr physical
    continue
  } else {
    set path [$inst getName]
    set unit [lindex [split $path /] 0]
    if {![string match u_* $unit]} {
      set unit top
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {![info exists unit_cells($unit)]} {
    set unit_cells($unit) 0
    set unit_area($unit) 0.0
  }
  incr unit_cells($unit)
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  if {$unit eq "macro"} {
    continue
  }
  incr total_cells
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt_cells
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    lappend flops $inst
  }
}

puts [format "%-22s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort [array names unit_cells]] {
  puts [format "%-22s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
puts [format "%-22s %8d" "standard cells" $total_cells]
puts [format "%-22s %8d" "taps, fill, decap" $physical]

# ============================================================================
# SLVT share
# ============================================================================

set slvt_pct [expr {100.0 * $slvt_cells / $total_cells}]
puts [format "SLVT cells %d of %d, %.1f%% (limit 32%%)" $slvt_cells $total_cells $slvt_pct]

# ============================================================================
# Flops behind a clock gate
# ============================================================================

# A flop counts as gated when its clock pin traces back, through buffers and
# inverters of the tree, to the output of an integrated clock gate.
proc driven_by_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$master getName]]} {
      return 1
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set gated 0
foreach flop $flops {
  set clock [$flop findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [driven_by_gate [$clock getNet]]} {
    incr gated
  }
}
set flop_count [llength $flops]
set gated_pct [expr {100.0 * $gated / $flop_count}]
puts [format "flops behind a clock gate %d of %d, %.1f%% (target 90%%)" $gated $flop_count $gated_pct]

if {$check_limits} {
  set ok 1
  if {$slvt_pct > 32.0} {
    puts "cell_report: FAIL SLVT share [format %.1f $slvt_pct]% over 32%"
    set ok 0
  }
  if {$gated_pct < 90.0} {
    puts "cell_report: FAIL gated flops [format %.1f $gated_pct]% under 90%"
    set ok 0
  }
  if {$ok} {
    puts "cell_report: PASS"
  } else {
    exit 1
  }
}
