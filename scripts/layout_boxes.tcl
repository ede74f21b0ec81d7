# ----------------------------------------------------------------------------
# layout_boxes.tcl  Instance boxes by unit for the layout picture
# ----------------------------------------------------------------------------
# usage: DATABASE=x.odb BOXES=y.txt openroad -exit -no_splash scripts/layout_boxes.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
    continue
  }
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "ICG*" $name] || [string match "*clkbuf*" [$inst getName]] \
              || [string match "clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    set unit clock
  } else {
    set unit [lindex [split [$inst getName] /] 0]
    if {![string match u_* $unit]} {
      set unit other
    }
  }
  set box [$inst getBBox]
  puts $out "$unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
