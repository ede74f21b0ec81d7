# ----------------------------------------------------------------------------
# detail_place.tcl  Channel blockages dropped before legalization
# ----------------------------------------------------------------------------

# The detailed placer stalls on partial blockages, and global placement has
# already thinned the channels, so they are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
