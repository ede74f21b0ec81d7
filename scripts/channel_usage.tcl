# ----------------------------------------------------------------------------
# channel_usage.tcl  Global-route use of lane channels and macro tops
# ----------------------------------------------------------------------------
# usage: DATABASE=5_1_grt.odb openroad -exit -no_splash scripts/channel_usage.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Key macros and the channels between their halves
# ============================================================================

set keys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend keys $inst
  }
}
set keys [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $keys]
if {[llength $keys] != 4} {
  puts "channel_usage: FAIL expected 4 key macros, found [llength $keys]"
  exit 1
}

# The channel of a lane lies between its two macros. Its south end is the
# line at the macros' lower edge.
set channels {}
foreach {west east} $keys {
  set x0 [[$west getBBox] xMax]
  set x1 [[$east getBBox] xMin]
  set y  [[$west getBBox] yMin]
  lappend channels [list $x0 $x1 $y]
}

# ============================================================================
# Guides crossing each channel's south end, and M6 over the macros
# ============================================================================

array set crossing {}
array set over_macro {}
set guides 0
foreach net [$block getNets] {
  set seen_cross {}
  set seen_over {}
  foreach guide [$net getGuides] {
    incr guides
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    set index 0
    foreach channel $channels {
      lassign $channel x0 x1 y
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] < $y && [$box yMax] > $y} {
        set key $index/$layer
        if {[lsearch -exact $seen_cross $key] < 0} {
          lappend seen_cross $key
          if {![info exists crossing($key)]} {
            set crossing($key) 0
          }
          incr crossing($key)
        }
      }
      incr index
    }
    if {$layer eq "M6"} {
      foreach macro $keys {
        set mbox [$macro getBBox]
        if {[$box xMax] > [$mbox xMin] && [$box xMin] < [$mbox xMax] \
              && [$box yMax] > [$mbox yMin] && [$box yMin] < [$mbox yMax]} {
          if {[lsearch -exact $seen_over [$macro getName]] < 0} {
            lappend seen_over [$macro getName]
            if {![info exists over_macro([$macro getName])]} {
              set over_macro([$macro getName]) 0
            }
            incr over_macro([$macro getName])
          }
        }
      }
    }
  }
}
if {$guides == 0} {
  puts "channel_usage: FAIL the database holds no route guides"
  exit 1
}

puts "Nets crossing the south end of each lane channel, by layer, against tracks"
set index 0
foreach channel $channels {
  lassign $channel x0 x1 y
  set width [microns [expr {$x1 - $x0}]]
  puts [format "lane %d channel, %.1f um wide" $index $width]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set dblayer [$tech findLayer $layer]
    set count 0
    if {[info exists crossing($index/$layer)]} {
      set count $crossing($index/$layer)
    }
    if {[$dblayer getDirection] eq "VERTICAL"} {
      set tracks [expr {int($width / [microns [$dblayer getPitch]])}]
      puts [format "  %-3s %5d nets, %5d tracks" $layer $count $tracks]
    } elseif {$count > 0} {
      puts [format "  %-3s %5d nets (horizontal layer)" $layer $count]
    }
  }
  incr index
}

puts "Nets with M6 guides over each key macro, against M6 tracks across it"
set m6 [$tech findLayer M6]
foreach macro $keys {
  set height [microns [[$macro getBBox] getDY]]
  set count 0
  if {[info exists over_macro([$macro getName])]} {
    set count $over_macro([$macro getName])
  }
  puts [format "  %-32s %5d nets, %5d tracks" [$macro getName] $count \
          [expr {int($height / [microns [$m6 getPitch]])}]]
}
