# ----------------------------------------------------------------------------
# floorplan_moved_pin.tcl  Bad layout: one operand pin moved north
# ----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set top [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin -pin_name {op_data[0]} -layer M5 -location [list 40.0 $top] \
    -pin_size {0.024 0.3} -force_to_die_boundary
