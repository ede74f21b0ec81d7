# ----------------------------------------------------------------------------
# eco_ports.tcl  Port registers moved to a clock net near the mean
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# A port register clocked more than limit after the mean arrival, or more
# than early_limit before it, moves to the nearest clock net within radius
# um that lies in its own gate domain and whose registers are clocked within
# half the limit of the mean, or else within the limit. The
# pattern walker's ready register sat at the far end of the free tree's
# west branch in run r11, 104 ps after the mean at the slow corner, with a
# net of the same domain at the mean 8 um away.

proc eco_mean_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![balance_is_register $inst]} continue
    set arrival [balance_arrival $inst CLK]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  balance_mean $arrivals
}

proc eco_late_ports {limit {early_limit 1e9}} {
  set block [ord::get_db_block]
  set mean  [eco_mean_arrival]

  # Registers on port paths, the scan chains' first and last flops among
  # them, since the sign-off holds those to the same limit.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|axi_rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set names [dict create]
  foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
    dict set names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
  foreach pin [get_pins -quiet [get_fanin -to $outputs -startpoints_only -flat]] {
    dict set names [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
  # The timer's names carry no escapes, the database's do.
  set late {}
  foreach inst [$block getInsts] {
    if {![dict exists $names [string map {\\ {}} [$inst getName]]]} continue
    if {![balance_is_register $inst]} continue
    if {[balance_fixed [balance_gate_above [$inst findITerm CLK]]]} continue
    set arrival [balance_arrival $inst CLK]
    if {$arrival ne "" && ($arrival - $mean > $limit || $mean - $arrival > $early_limit)} {
      lappend late $inst
      puts [format "eco_ports: %s %+.1f ps from the mean" [$inst getName] [expr {$arrival - $mean}]]
    }
  }
  return $late
}

# The hold buffers in front of a moved register's data pin were sized for
# its late clock and come out with it. Hold repair then adds what the new
# clock needs. Returns the nets whose pins changed.
proc eco_move_ports {late limit radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set mean  [eco_mean_arrival]

  # leaf nets near the mean
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} continue
    set values {}
    set domain ""
    foreach iterm [$net getITerms] {
      if {![balance_is_register [$iterm getInst]]} continue
      set arrival [balance_arrival [$iterm getInst] CLK]
      if {$arrival ne ""} {
        lappend values $arrival
        set domain [balance_gate_above $iterm]
      }
    }
    if {[llength $values] == 0} continue
    set offset [expr {abs([balance_percentile $values 0.5] - $mean)}]
    if {$offset > $limit} continue
    lappend candidates [list $net [$driver getInst] $domain $offset]
  }

  # Each net takes at most four moved registers. In a trial of this flow
  # with a deeper tree, 101 broadcast registers moved onto two leaf nets.
  set taken [dict create]
  set changed {}
  foreach register $late {
    set clock_pin [$register findITerm CLK]
    set domain [balance_gate_above $clock_pin]
    lassign [$register getLocation] x y
    # Nets within half the limit of the mean first, then within the limit.
    # In run r19's global route the one net within reach of the pattern
    # walker's ready register had drifted 16 ps from the mean, and the
    # register stayed 137 ps late.
    set best ""
    foreach bound [list [expr {$limit / 2.0}] $limit] {
      set best_distance $reach
      foreach candidate $candidates {
        lassign $candidate net driver net_domain offset
        if {$offset > $bound} continue
        if {$net_domain ne $domain || $net eq [$clock_pin getNet]} continue
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 4} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts "eco_ports: [$register getName] has no net within $radius um"
      continue
    }
    puts "eco_ports: [$register getName] moved to [$best getName]"
    lappend changed [$clock_pin getNet] $best
    dict incr taken [$best getName]
    balance_move_load $clock_pin $best

    set removed 0
    while {1} {
      set data_net [[$register findITerm D] getNet]
      set driver [balance_driver $data_net]
      if {$driver eq "" || [llength [$data_net getITerms]] != 2} break
      set buffer [$driver getInst]
      if {![string match hold* [$buffer getName]] || ![balance_is_buffer $buffer]} break
      balance_remove_buffer $buffer
      incr removed
    }
    if {$removed > 0} {
      lappend changed [[$register findITerm D] getNet]
    }
    puts "eco_ports: $removed hold buffers removed in front of [$register getName]"
  }
  return [lsort -unique $changed]
}
