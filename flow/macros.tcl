# ----------------------------------------------------------------------------
# macros.tcl  SRAM placement, halos and channel blockages
# ----------------------------------------------------------------------------

source [file dirname [info script]]/floorplan_plan.tcl

# macros
foreach macro [plan::macros] {
  lassign $macro inst orient llx lly
  place_macro -macro_name [$inst getName] -location [list $llx $lly] \
      -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "macros: [$inst getName] at $llx $lly $orient"
}

# halos
set halo [plan::dbu $plan::halo]
foreach macro [plan::macros] {
  set inst [lindex $macro 0]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# channel blockages
# The key channels carry the read capture registers, so they are only
# thinned, which leaves room for the wires that leave the macro pins.
set band_top [lindex [plan::core] 3]
foreach lane {0 1} {
  set edges {}
  foreach macro [plan::macros] {
    lassign $macro inst orient llx lly
    if {[[$inst getMaster] getName] ne $plan::key_master} continue
    if {$llx < [lindex [plan::region lane_$lane] 0] - 0.001 ||
        $llx > [lindex [plan::region lane_$lane] 1]} continue
    lappend edges $llx [expr {$llx + [plan::microns [[$inst getMaster] getWidth]]}]
  }
  set edges [lsort -real $edges]
  create_blockage -region [list [lindex $edges 1] [plan::macro_band_bottom] \
                               [lindex $edges 2] $band_top] -max_density 70
}
