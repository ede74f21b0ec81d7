# ----------------------------------------------------------------------------
# eco_slew.tcl  Repeaters on clock nets with slow edges
# ----------------------------------------------------------------------------

# A halfway buffer of the tree above the gates drove loads on both sides of
# it, one 157 um away, and that load saw 366 ps of slew at the slow corner
# against the Liberty limit of 320 ps (run r25). A faster threshold voltage
# on the driver took only 5 ps off, since the wire sets the edge. Each clock
# pin above slew_limit gets a BUFx8 halfway to it, and the changed nets are
# routed again. ECO_IN and ECO_OUT name the databases, ECO_SPEF the
# router's parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_balance.tcl]
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
read_spef $::env(ECO_SPEF)

set block      [ord::get_db_block]
set slew_limit 290.0

# Slow clock pins of tree cells and registers
set slow {}
foreach inst [$block getInsts] {
  if {[balance_is_buffer $inst]} {
    set pin A
  } elseif {[balance_is_gate $inst] || [balance_is_register $inst]} {
    set pin CLK
  } else {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [get_property [get_pins [$inst getName]/$pin] slew_max_rise]
  if {$slew eq "" || $slew < $slew_limit} continue
  puts [format "eco_slew: %s/%s sees %.1f ps" [$inst getName] $pin $slew]
  lappend slow [$inst findITerm $pin]
}
if {[llength $slow] == 0} {
  puts "eco_slew: no clock pin above $slew_limit ps"
  write_db $::env(ECO_OUT)
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

set touched [dict create]
foreach iterm $slow {
  set net    [$iterm getNet]
  set driver [[balance_driver $net] getInst]
  lassign [$driver getLocation] dx dy
  lassign [[$iterm getInst] getLocation] lx ly
  set buffer [balance_place_buffer clkslew [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]]
  $buffer swapMaster [[ord::get_db] findMaster $::balance_leaf_buffer]
  set out_net [[$buffer findITerm Y] getNet]
  balance_move_load $iterm $out_net
  [$buffer findITerm A] connect $net
  dict set touched [$net getName] $net
  dict set touched [$out_net getName] $out_net
  puts "eco_slew: [$buffer getName] drives [[$iterm getInst] getName] from [$net getName]"
}

# Only the new cells may move.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_slew_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
