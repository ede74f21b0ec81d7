# ----------------------------------------------------------------------------
# pins.tcl  Port placement by edge, band and layer
# ----------------------------------------------------------------------------

source [file dirname [info script]]/floorplan_plan.tcl

lassign [plan::die] die_x0 die_y0 die_x1 die_y1
set length $plan::pin_length
set widths {M4 0.024 M5 0.024 M6 0.032}

foreach group [plan::pin_groups] {
  lassign $group name patterns edge layer from to
  set ports [plan::group_ports $patterns]
  if {![llength $ports]} { error "pins: no port matches group $name ($patterns)" }
  set width [dict get $widths $layer]
  set positions [plan::pin_positions $layer $from $to [llength $ports]]
  puts "pins: [llength $ports] $name ports on the $edge edge, $layer, $from to $to um"

  foreach port $ports position $positions {
    switch $edge {
      west  { set location [list [expr {$die_x0 + $length / 2}] $position]
              set size [list $length $width] }
      east  { set location [list [expr {$die_x1 - $length / 2}] $position]
              set size [list $length $width] }
      north { set location [list $position [expr {$die_y1 - $length / 2}]]
              set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
        -force_to_die_boundary
  }
}

# every signal port must have a place in the plan
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: port [$bterm getName] is in no pin group"
  }
}
