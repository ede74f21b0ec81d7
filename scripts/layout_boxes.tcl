# ----------------------------------------------------------------------------
# layout_boxes.tcl  Instance boxes by unit for the layout picture
# ----------------------------------------------------------------------------
# usage: DATABASE=x.odb BOXES=y.txt [MARKS=z.txt] openroad -exit -no_splash scripts/layout_boxes.tcl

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
  } elseif {[string match "ICG*" $name] || [string match "clk*" [$inst getName]]} {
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

# ECO marks
# Each line of MARKS names an instance or gives a point in um. A mark is
# drawn 4 um wide, so that a single cell shows in the picture.
if {[info exists ::env(MARKS)]} {
  set marks [open $::env(MARKS)]
  foreach line [split [read $marks] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[llength $line] == 2 && [string is double [lindex $line 0]]} {
      lassign $line x y
    } else {
      set inst [$block findInst $line]
      if {$inst eq "NULL"} {
        error "layout_boxes: no instance $line"
      }
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    puts $out "mark [expr {$x - 2}] [expr {$y - 2}] [expr {$x + 2}] [expr {$y + 2}]"
  }
  close $marks
}
close $out
