# ----------------------------------------------------------------------------
# grt_clock.tcl  Clock balancing again on global-route parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_ports.tcl]

# The tree step names its buffers from 1 upwards
set ::balance_serial 100000
set ::balance_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend ::balance_macros [$inst getName]
  }
}

# The tree step balances on wires estimated from placement. Routed clock
# nets climb over the macros and detour. In run r14 the global routes put
# lane 1's query registers about 100 ps after the mean at the slow corner,
# and 55 port registers beyond the 58.8 ps allowed. Here every change is
# routed before timing is updated, so the balancing sees routed wires.
# The incremental router may leave overflow around the new buffers, and
# run r17 stopped on it after the first round. Its routes then give no
# parasitics, so the whole block is routed again in that case, and once more
# at the end.
proc balance_update {} {
  set start [clock seconds]
  global_route -end_incremental -allow_congestion
  if {[catch {estimate_parasitics -global_routing}]} {
    puts "grt_clock: overflow after the incremental route, routing the block again"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
    estimate_parasitics -global_routing
  }
  global_route -start_incremental
  balance_groups
  puts "grt_clock: timing updated in [expr {[clock seconds] - $start}] s"
}

# A register's clock edge is slow where its net also carries a long branch
# to another tree buffer. In run r26 the leaf of the pattern walker's lane 0
# gate drove a register 29 um away and, 41 um the other way, the buffer of
# three far registers that the tree step had hung on the nearest net below
# their gate. The register saw 76.7 ps on these routes and 76.6 ps at SS
# once routed (70.1 ps at TT, against 60 ps), and the upsizing below could
# not help, since the leaf was a BUFx12f already. A trial on run r26's
# global routes gave the branch its own BUFx12f beside the driver: the
# register then saw 19.5 ps, the branch's buffer 18.4 ps at its input in
# place of 154.0 ps, and the three far registers came 50 ps earlier. Here
# every clock net with a register or gate clock pin at slew_limit or more
# at the slow corner passes its tree buffers farther than min_distance from
# the driver to a new buffer beside the driver. The balancing that follows
# sees the new arrivals.
proc grt_isolate_branches {slew_limit min_distance} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set limit  [expr {$min_distance * [$block getDbUnitsPerMicron]}]
  set added  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [balance_driver $net]
    if {$driver eq "" || ![balance_is_buffer [$driver getInst]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set slow     0
    set branches {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[balance_is_register $load] || [balance_is_gate $load]} {
        set slew [get_property [get_pins [$load getName]/CLK] slew_max_rise]
        if {$slew ne "" && $slew >= $slew_limit} {
          set slow 1
        }
      } elseif {[balance_is_buffer $load]} {
        lassign [$load getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > $limit} {
          lappend branches $iterm
        }
      }
    }
    if {!$slow || [llength $branches] == 0} continue
    set buffer  [odb::dbInst_create $block $master "clkbranch_[incr ::balance_serial]"]
    set out_net [odb::dbNet_create $block "[$buffer getName]_net"]
    $out_net setSigType CLOCK
    foreach iterm $branches {
      balance_move_load $iterm $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    puts "grt_clock: [$buffer getName] takes [llength $branches] branches of [$net getName]"
    incr added
  }
  return $added
}

global_route -start_incremental
balance_update
balance_summary routed
eco_late_ports 58.8

puts "grt_clock: [grt_isolate_branches 58.0 20.0] long branches given a buffer beside their driver"
balance_update

puts "grt_clock: [balance_upsize_slow 65.0 BUFx12f_ASAP7_75t_L 90.0] tree buffers upsized"
balance_update

set target [balance_percentile $::balance_all 0.5]
puts [format "grt_clock: target %.1f ps" $target]
foreach round {1 2} {
  set removed [balance_trim $target 28]
  incr removed [balance_trim_macros $target 28]
  balance_update
  set added [balance_gates $target 28 1]
  balance_update
  incr added [balance_gates $target 28 2]
  balance_update
  incr added [balance_leaves $target 28]
  incr added [balance_macros $target 28]
  balance_update
  set tuned [balance_tune_branches $target 28]
  balance_update
  puts "grt_clock: round $round, $added buffers added, $removed removed, $tuned on branches"
}
balance_summary balanced

# The bank's branch is aimed from the median register arrival, while its
# inputs and outputs time from the mean arrival at the ports. In run r28 the
# median came 112 ps after that mean, and the bank's inputs missed hold by
# 26 ps with 114 ps to spare on its outputs, which hold repair would have
# met with about 1,100 buffers toggling with the bus. Delay cells therefore
# come off the branch while the inputs are the narrower side by more than
# one cell.
proc grt_bank_hold {} {
  set inputs 1e9
  foreach pin [get_pins -of_objects [get_cells u_broadcast_stage/data_q*] -filter "name == D"] {
    set inputs [expr {min($inputs, [get_property $pin slack_min])}]
  }
  set outputs 1e9
  foreach port [get_ports bcast_out_data*] {
    set outputs [expr {min($outputs, [get_property $port slack_min])}]
  }
  return [list $inputs $outputs]
}

proc grt_tune_bank {} {
  set gate [[ord::get_db_block] findInst [lindex [dict keys $::balance_branches] 0]]
  while {1} {
    lassign [grt_bank_hold] inputs outputs
    set delays [balance_private_delays [[$gate findITerm CLK] getNet]]
    puts [format "grt_clock: bank hold %.1f ps at the inputs, %.1f ps at the outputs, %d delay cells" \
            $inputs $outputs [llength $delays]]
    if {$inputs >= $outputs - 28.0 || ![llength $delays]} {
      break
    }
    balance_remove_buffer [lindex $delays 0]
    balance_update
  }
}

grt_tune_bank

eco_move_ports [eco_late_ports 30.0 40.0] 30.0 30.0
balance_update
balance_summary ports
eco_late_ports 58.8

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -end_incremental -allow_congestion
global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_clock.rpt
estimate_parasitics -global_routing

# The full route above moves arrivals from those of the incremental routes.
# In run r19 the pattern walker's ready register was still 137 ps late
# there, and its nearest net at the mean had been 16 ps off before, so the
# port registers are moved once more on these routes.
balance_groups
global_route -start_incremental
set moved [eco_move_ports [eco_late_ports 45.0 45.0] 45.0 30.0]
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
balance_groups
balance_summary final
puts "grt_clock: [llength $moved] nets changed by the last port move"
eco_late_ports 58.8

# The full route moved the bank's hold by about 60 ps in run r28's first
# route, so the bank is tuned again on it.
global_route -start_incremental
grt_tune_bank
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
