# ----------------------------------------------------------------------------
# floorplan_macro_turned.tcl  Bad layout: one key macro not mirrored
# ----------------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" &&
      [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
