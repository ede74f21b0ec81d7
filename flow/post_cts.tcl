# ----------------------------------------------------------------------------
# post_cts.tcl  Clock root, macro clocks, balancing, then timing repair
# ----------------------------------------------------------------------------

set ::balance_serial 0
balance_port_buffer clk BUFx16f_ASAP7_75t_R
balance_connect_macros
balance_rebuild_top clk_root 20.0 4
balance_build_branches clk_root 50.0
balance_reattach_far 40.0

# Two passes, since a load more than twice the limit away is still far
# from the first new buffer.
foreach pass {1 2} {
  puts "clock_balance: [balance_split_long 50.0 BUFx8_ASAP7_75t_L] long clock nets split"
}

# The tree builder's delay buffers are as large as the rest of its tree,
# and most of them sit above the gates, where they switch every cycle at
# idle. One that drives a single buffer close by serves as an RVT BUFx4
# delay cell. One with more loads or a long wire keeps its size: in run r10
# a swapped delay buffer drove 42.7 fF with a 184 ps slew on global-route
# wires and clocked a key macro 190 ps late.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set swapped 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "*delaybuf*" [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst]
    }
  }
  set near 0
  if {[llength $loads] == 1 && [balance_is_buffer [lindex $loads 0]]} {
    lassign [$inst getLocation] x0 y0
    lassign [[lindex $loads 0] getLocation] x1 y1
    set near [expr {(abs($x1 - $x0) + abs($y1 - $y0)) < 20.0 * $dbu}]
  }
  if {$near} {
    $inst swapMaster $delay_master
    incr swapped
  } else {
    incr kept
  }
}
puts "clock_balance: $swapped delay buffers swapped to BUFx4, $kept kept at their size"

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before any change.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
balance_update
balance_summary built

# Far and slow gates get their own buffers, and slow buffers a larger size,
# before balancing as well as after it. Done only afterwards, in a trial of
# this flow, they left a pattern walker port register 55 ps early.
puts "clock_balance: [balance_isolate_gates 60.0 30.0] clock gates given a buffer of their own"
balance_update
puts "clock_balance: [balance_upsize_slow 65.0 BUFx12f_ASAP7_75t_L 90.0] tree buffers upsized"
balance_update

# Delay chains that the tree builder put in front of late groups come out
# first, against the median. The early groups then move to the median of
# what is left, so the insertion delay stays that of the deepest gated
# branches and no chain is added above them.
set target [balance_percentile $::balance_all 0.5]
puts "clock_balance: [balance_trim $target 30] delay buffers removed"
balance_update
puts "clock_balance: [balance_trim_free $target 30] delay buffers above the free tree removed"
balance_update
balance_summary trimmed

set target [balance_percentile $::balance_all 0.5]
puts [format "clock_balance: target %.1f ps" $target]
# A BUFx4 of a chain adds about 28 ps. The second round takes back
# buffers where the first overshot.
proc post_cts_round {round target} {
  set added [balance_free_root $target 28]
  balance_update
  incr added [balance_gates $target 28 1]
  balance_update
  incr added [balance_gates $target 28 2]
  balance_update
  incr added [balance_leaves $target 28]
  balance_update
  incr added [balance_macros $target 28]
  balance_update
  set removed [balance_trim $target 28]
  incr removed [balance_trim_macros $target 28]
  balance_update
  set tuned [balance_tune_branches $target 28]
  balance_update
  puts "clock_balance: round $round, $added buffers added, $removed removed, $tuned on branches"
}
post_cts_round 1 $target
post_cts_round 2 $target
balance_summary balanced

# A leaf that spans several units still gives its far gates a slow edge
# (up to 91 ps at TT in a trial of this flow, the key store gates 50 um
# from their leaf buffer), so each such gate gets a buffer of its own beside
# the leaf buffer, fed from the leaf's input net.
puts "clock_balance: [balance_isolate_gates 60.0 30.0] clock gates given a buffer of their own after balancing"
balance_update

# Buffers that still give a slow edge are upsized (run r10 left one gate at
# 69.5 ps at TT). 65 ps at the slow corner is about 48 ps at TT on these
# wires. Routing added up to 15 ps at TT in run r11, which left three lane 1
# registers at 66.1 ps after a limit of 75 here. Tree buffers whose inputs
# see more than 90 ps get a stronger driver too: the key macros' buffers,
# 75 um from their unit's leaf, saw 112 ps in a trial of this flow.
puts "clock_balance: [balance_upsize_slow 65.0 BUFx12f_ASAP7_75t_L 90.0] tree buffers upsized"
balance_update

# The upsized buffers above several groups move them early (a pattern walker
# port register to 62 ps before the mean in a trial of this flow), so one
# more round of balancing follows.
post_cts_round 3 $target
balance_summary final

# The chains are reordered before the port registers move, since their
# first and last flops are port registers too.
source [file join [file dirname [info script]] scan_reorder.tcl]

# A port register more than 30 ps after the mean, or 40 ps before it, moves
# to a clock net of its own domain nearby whose registers are near the mean.
# The routed wires add up to 30 ps at the far ends of the tree, and the
# limit is 58.8 ps. In run r11 the pattern walker's ready register stayed at
# the west end of the free tree, 104 ps late at the slow corner.
source [file join [file dirname [info script]] eco_ports.tcl]
eco_move_ports [eco_late_ports 30.0 40.0] 30.0 30.0
balance_update
balance_summary ports

detailed_placement
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_balanced.odb

# Setup only. Hold is repaired in a session with the fast corner alone
# (flow/hold_repair.tcl): with both corners loaded, axi_clk takes the slow
# corner's latency down to its gate at the fast corner too, and repair
# chased a hold miss of 244 ps on the register interface's read data that
# the fast corner alone puts at 9 ps.
# The balancing and scan buffers are placed, so long nets are buffered
# before setup repair. The enables of the operand port's entry gates run
# 100 um from the port logic to their gates, with a slew of 340 ps.
repair_design_helper
repair_timing_helper -setup -repair_tns 100

detailed_placement
check_placement -verbose
