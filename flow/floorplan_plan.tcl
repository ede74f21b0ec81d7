# ----------------------------------------------------------------------------
# floorplan_plan.tcl  Macro and pin plan shared by flow and checks
# ----------------------------------------------------------------------------

# Regions on the nominal 267 um core, west to east, in um. Every x position
# scales with the real core width; the macros keep their size.
namespace eval plan {
  variable nominal_width 267.0
  variable lane_0        {16.0 112.5}
  variable bcast_channel {112.5 128.5}
  variable lane_1        {128.5 225.0}
  variable east_region   {225.0 267.0}

  variable halo          1.0
  variable pin_length    0.3
  variable site_width    0.054
  variable m4_pitch      0.048

  # {offset pitch} of the tracks that pins use, from the die origin
  variable tracks        {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}

  # {offset pitch width} of the M6 straps from the core's lower edge; the
  # broadcast bits run between them
  variable m6_straps     {0.513 5.4 0.288}
  variable min_channel   14.0

  variable key_master    fakeram7_256x256
  variable score_master  fakeram7_256x32
}

proc plan::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

proc plan::die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

# A nominal x position on the real core, on the site grid.
proc plan::scaled_x {nominal} {
  variable nominal_width
  variable site_width
  lassign [core] x0 y0 x1 y1
  set scale [expr {($x1 - $x0) / $nominal_width}]
  return [expr {$x0 + round($nominal * $scale / $site_width) * $site_width}]
}

proc plan::region {name} {
  variable $name
  lassign [set $name] from to
  return [list [scaled_x $from] [scaled_x $to]]
}

# ============================================================================
# Macros
# ============================================================================

# Each macro is found by its master and the numbers in its instance name:
# lane and half for a key macro, bank for a score macro.
proc plan::find_macros {} {
  variable key_master
  variable score_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set numbers [regexp -all -inline {\d+} [$inst getName]]
    if {$master eq $key_master && [llength $numbers] >= 2} {
      set slot key/[lindex $numbers end-1]/[lindex $numbers end]
    } elseif {$master eq $score_master && [llength $numbers] >= 1} {
      set slot score/[lindex $numbers end]
    } elseif {[[$inst getMaster] isBlock]} {
      error "plan: macro [$inst getName] ($master) has no place in the floorplan"
    } else {
      continue
    }
    if {[dict exists $found $slot]} {
      error "plan: [$inst getName] and [[dict get $found $slot] getName] both map to $slot"
    }
    dict set found $slot $inst
  }
  foreach slot {key/0/0 key/0/1 key/1/0 key/1/1 score/0 score/1} {
    if {![dict exists $found $slot]} { error "plan: no macro found for $slot" }
  }
  return $found
}

# {instance orientation llx lly} for every macro, in um.
proc plan::macros {} {
  variable m4_pitch
  lassign [core] x0 y0 x1 y1
  set placed {}
  dict for {slot inst} [find_macros] {
    set master [$inst getMaster]
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]

    # flush north, with the M4 pins on their tracks
    set lly [expr {floor(($y1 - $height) / $m4_pitch + 1e-6) * $m4_pitch}]

    switch -glob $slot {
      key/*/0 { lassign [region lane_[lindex [split $slot /] 1]] from to
                set llx $from; set orient MY }
      key/*/1 { lassign [region lane_[lindex [split $slot /] 1]] from to
                set llx [expr {$to - $width}]; set orient R0 }
      score/0 { lassign [region east_region] from to
                set llx $from; set orient MY }
      score/1 { set llx [expr {$x1 - $width}]; set orient R0 }
    }
    lappend placed [list $inst $orient $llx $lly]
  }
  return $placed
}

# The bottom of the macro band.
proc plan::macro_band_bottom {} {
  set bottom {}
  foreach macro [macros] {
    set lly [lindex $macro 3]
    if {$bottom eq "" || $lly < $bottom} { set bottom $lly }
  }
  return $bottom
}

# ============================================================================
# Pins
# ============================================================================

# {name patterns edge layer from to}: each group of ports, the die edge it
# lies on, its layer, and its span along that edge in um.
proc plan::pin_groups {} {
  lassign [core] x0 y0 x1 y1
  set band [macro_band_bottom]
  lassign [region bcast_channel] bcast_from bcast_to
  lassign [region east_region] east_from east_to
  set clk_x [expr {($bcast_from + $bcast_to) / 2}]

  return [list \
    [list stream  {op_* pat_*}     west  M4 [expr {$y0 + 1}]    [expr {$band - 1}]] \
    [list bcast_in  {bcast_in_*}   west  M6 [expr {$band + 1}]  [expr {$y1 - 1}]] \
    [list bcast_out {bcast_out_*}  east  M6 [expr {$band + 1}]  [expr {$y1 - 1}]] \
    [list prob    {prob_*}         east  M4 [expr {$y0 + 1}]    [expr {$band - 1}]] \
    [list clock   {clk}            north M5 [expr {$clk_x - 1}] [expr {$clk_x + 1}]] \
    [list control {s_axi_* axi_phase rst_n axi_rst_n scan_en test_mode scan_in* scan_out*} \
                                   north M5 [expr {$east_from + 1}] [expr {$east_to - 1}]]]
}

# The ports of one group, in bus order.
proc plan::group_ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

# Evenly spread positions on the tracks of a layer, clear of the M6 straps.
proc plan::pin_positions {layer from to count} {
  variable tracks
  variable m6_straps
  lassign [dict get $tracks $layer] offset pitch
  lassign $m6_straps strap_offset strap_pitch strap_width
  set strap_offset [expr {[lindex [core] 1] + $strap_offset}]
  set clearance [expr {$strap_width / 2 + $pitch}]

  set step [expr {($to - $from) / $count}]
  if {$step < $pitch} { error "plan: $count pins do not fit on $layer between $from and $to" }
  set positions {}
  set last -1e9
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {round(($from + ($i + 0.5) * $step - $offset) / $pitch)}]
    while 1 {
      set position [expr {$offset + $track * $pitch}]
      set phase [expr {fmod($position - $strap_offset + 100 * $strap_pitch, $strap_pitch)}]
      set near_strap [expr {$phase < $clearance || $phase > $strap_pitch - $clearance}]
      if {$position > $last + $pitch / 2 && !($layer eq "M6" && $near_strap)} break
      incr track
    }
    if {$position > $to} { error "plan: $layer pins run past $to" }
    lappend positions [expr {round($position * 1000) / 1000.0}]
    set last $position
  }
  return $positions
}
