# ----------------------------------------------------------------------------
# check_views_libs.tcl  Liberty files of one corner
# ----------------------------------------------------------------------------

# The same files as the flow's slow and fast corners and the typical corner
# of the hand-off: the kit's SS, TT and FF views of every cell group and
# threshold voltage, and the typical-only SRAM views.
proc corner_libs {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS typ TT fast FF} $corner]
  set files {}
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach vt {RVT LVT SLVT} {
      set found [glob -nocomplain $directory/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${version}.lib*]
      if {[llength $found] != 1} { error "corner_libs: no single $group $vt $tag view" }
      lappend files {*}$found
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32} {
    lappend files $directory/$macro.lib
  }
  return $files
}
