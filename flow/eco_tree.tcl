# ----------------------------------------------------------------------------
# eco_tree.tcl  Clock pin repairs on the routed database
# ----------------------------------------------------------------------------

# Two clock faults of run r28 need new cells and so a route. A port register
# clocked far before the mean clock arrival gets a chain of delay
# buffers at its clock pin. A leaf whose registers see a slow clock edge
# gets a second buffer of the same master, fed from the leaf's own input and
# placed among those registers, which it takes over. Every other cell keeps
# its place, and the nets that changed lose their wires before the block is
# routed again. ECO_IN and ECO_OUT name the databases, ECO_SPEF the
# router's parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]
source [file join [file dirname [info script]] fastroute.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_4_eco_tree.rpt w]

proc note {message} {
  global report
  puts "eco_tree: $message"
  puts $report $message
}

# Nets whose wires must go, by name
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# ============================================================================
# Early port registers
# ============================================================================

# The sign-off allows 58.8 ps either side of the mean. u_score_scale/reset_q
# sat on a free leaf of its own, 94 ps before the mean at SS in run r28, and
# the route stage's port pass moves only late registers. A BUFx4 of the
# tree's delay chains adds about 35 ps at SS on a short wire, 20 ps at FF.
# The chain is cut short where the register's own hold slack would not
# cover its delay.
set early_limit  45.0
set buffer_delay 35.0
set hold_reserve 20.0
set chains {}
set mean [eco_mean_arrival]
foreach register [eco_late_ports 1e9 $early_limit] {
  set offset [expr {[balance_arrival $register CLK] - $mean}]
  set clock_pin [$register findITerm CLK]
  set count [expr {int(round(-$offset / $buffer_delay))}]
  set hold [get_property [get_pins [$register getName]/D] slack_min]
  while {$count > 0 && $count * $buffer_delay + $hold_reserve > $hold} {
    incr count -1
  }
  note [format "%s %+.1f ps from the mean, hold %.1f ps at D, %d delay buffers" \
          [$register getName] $offset $hold $count]
  if {$count > 0} {
    lappend chains [list $clock_pin $count]
  }
}

# ============================================================================
# Slow register edges
# ============================================================================

# The sign-off allows 60 ps at TT on a register's clock pin, which read 2 to
# 4 ps below SS in run r28. Two kinds of leaf missed it there: a lane 0
# align leaf with 19 registers spread up to 27 um from it (69.0 ps at SS),
# and a lane 1 key-capture leaf with one register 39 um away (91.8 ps).
set slew_bound 55.0
set chained [dict create]
foreach item $chains {
  dict set chained [[[lindex $item 0] getInst] getName] 1
}
set slow [dict create]
foreach inst [$block getInsts] {
  if {![balance_is_register $inst] || [dict exists $chained [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max_rise]
  if {$slew eq "" || $slew < $slew_bound} continue
  dict lappend slow [$net getName] [list $clock_pin $slew]
}

# ============================================================================
# Edits
# ============================================================================

remove_fillers
global_route -start_incremental

foreach item $chains {
  lassign $item clock_pin count
  set net [$clock_pin getNet]
  touch $net
  balance_insert_chain $net [list $clock_pin] $count eco
  set net [$clock_pin getNet]
  while {1} {
    touch $net
    set driver [[balance_driver $net] getInst]
    if {![string match "clkbal_eco_*" [$driver getName]]} break
    set net [[$driver findITerm A] getNet]
  }
}

dict for {name loads} $slow {
  set net    [$block findNet $name]
  set driver [[balance_driver $net] getInst]
  if {![balance_is_buffer $driver]} {
    note "$name: [llength $loads] slow registers, driven by [$driver getName], left"
    continue
  }
  set sum_x 0
  set sum_y 0
  set worst 0.0
  foreach load $loads {
    lassign $load iterm slew
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set worst [expr {max($worst, $slew)}]
  }
  set place [balance_off_macro [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set input  [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkleaf_eco_[incr ::balance_serial]"]
  set out    [odb::dbNet_create $block "[$buffer getName]_net"]
  $out setSigType CLOCK
  foreach load $loads {
    balance_move_load [lindex $load 0] $out
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  touch $net

  # The second leaf and its branch load the cell above the leaf. Where that
  # is an RVT delay cell (lane 0's align leaf in run r28, about 11 ps more
  # at SS), it takes LVT, which gives back about that much.
  set above [[balance_driver $input] getInst]
  set above_master [[$above getMaster] getName]
  if {[balance_is_buffer $above] && [regexp {^(.+)_ASAP7_75t_R$} $above_master -> base]} {
    $above swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    note "[$above getName] $above_master to ${base}_ASAP7_75t_L"
  }
  touch $input
  touch $out
  note [format "%s: %d registers up to %.1f ps moved to %s %s at %.1f %.1f um" \
          $name [llength $loads] $worst [$buffer getName] [[$buffer getMaster] getName] \
          [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
}

# ============================================================================
# Placement and route
# ============================================================================

set new_cells {}
foreach inst [$block getInsts] {
  if {[string match "clkbal_eco_*" [$inst getName]] || [string match "clkleaf_eco_*" [$inst getName]]} {
    lappend new_cells $inst
  }
}
note "[llength $new_cells] cells added, [dict size $touched] nets to route again"
if {[llength $new_cells] == 0} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  close $report
  write_db $::env(ECO_OUT)
  exit
}

# Only the new cells move. A moved cell's pin under another net's wire left
# the router without an access point (DRT-1231) in a trial on run r11.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $new_cells $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  note [format "%s placed at %.2f %.2f um" [$inst getName] [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}]]
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router takes every net with guides as its own. With the guides of the
# whole block it routed run r28's database again from its first pass, 681
# violations after 20 minutes, and stopped in its third pass on a scan pin
# of an untouched cell without an access point (DRT-1231), as in run r11.
# Only the changed nets keep their guides. The router reports about 600
# violations on the wires that it reads back from run r28's database (metal
# spacing on M1 and M2 beside clock nets), where the sign-off's DRC found
# none. Two passes left three shorts between lane 0's new align leaf nets
# and untouched wires, and the third stopped with DRT-1231 on the scan pins
# of u_normalize_pass/u_reciprocal/residual_base[2] and
# u_row_normalizer/term_exp[10], untouched cells, as the route with every
# net's guides had. A violation on a changed net or a new cell fails the
# stage.
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} {
    incr guided
    continue
  }
  $net clearGuides
}
note "guides kept on $guided nets"

set arguments {}
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set drc_report $::env(REPORTS_DIR)/5_4_eco_tree_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 2 -verbose 1 {*}$arguments

# Violations on the changed nets
# The report's names carry no escapes, the database's do.
set names {}
foreach name [concat [dict keys $touched] [lmap inst $new_cells {$inst getName}]] {
  lappend names [string map {\\ {}} $name]
}
set total 0
set own 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr total
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [split [string trim [string map {\\ {}} $sources]]] {
      if {[lsearch -exact $names [regsub {^(net|inst|iterm):} $source {}]] >= 0} {
        incr own
        note "violation on $source"
        break
      }
    }
  }
}
close $channel
note "$total router violations reported, $own on changed nets or new cells"
if {$own > 0} {
  error "eco_tree: $own router violations on changed nets or new cells, see $drc_report"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco_tree: nets left unrouted"
}
close $report
write_db $::env(ECO_OUT)
