# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# ----------------------------------------------------------------------------

set chains 16
set bands  8

set block [ord::get_db_block]

proc scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  return $bterm
}

# A net that drives nothing any more is removed, with the buffers and ties
# that only fed it.
proc prune {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE|HB)} $master]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { prune $input }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net ne "NULL"} { error "scan_stitch: net $name already exists" }
  return [odb::dbNet_create $block $name]
}

proc new_cell {block master name location} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# ============================================================================
# Flops and their clocks
# ============================================================================

set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
  dict set axi_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  set domain [expr {[dict exists $axi_flops [$inst getName]] ? "axi_clk" : "clk"}]
  lassign [center $inst] x y
  lappend flops [list $inst $domain $x $y]
}
set count [llength $flops]
if {$count < $chains} { error "scan_stitch: only $count scan flip-flops" }

# ============================================================================
# Order
# ============================================================================

# A snake through horizontal bands, cut into equal pieces, keeps each chain
# local. Inside a chain the clk flops come first, so that the chain crosses
# into axi_clk at most once.
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / double($bands)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst domain x y
  set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $band $along $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

set chain_flops {}
for {set c 0} {$c < $chains} {incr c} {
  set first [expr {$c * $count / $chains}]
  set last  [expr {($c + 1) * $count / $chains - 1}]
  set piece [lrange $ordered $first $last]
  set sorted [concat [lsearch -all -inline -index 1 $piece clk] \
                     [lsearch -all -inline -index 1 $piece axi_clk]]

  # A chain never ends on a synchronizer's first stage, whose output must
  # feed the second stage alone.
  if {[string match *stage1_n* [[lindex $sorted end 0] getName]]} {
    set sorted [lreplace $sorted end-1 end [lindex $sorted end] [lindex $sorted end-1]]
  }
  lappend chain_flops $sorted
}

# ============================================================================
# Stitch
# ============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0
set lengths {}

for {set c 0} {$c < $chains} {incr c} {
  set flops [lindex $chain_flops $c]
  lappend lengths [llength $flops]

  # scan input through a port buffer
  set port [scan_port $block "scan_in\[$c\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $block "scan_in\[$c\]"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { prune [$output getNet] }
    }
  }
  set first [lindex $flops 0 0]
  set buffer [new_cell $block BUFx2_ASAP7_75t_R "scan_in_buffer_$c" [center $first]]
  [$buffer findITerm A] connect $port_net
  set previous [new_net $block "scan_in_buffered_$c"]
  [$buffer findITerm Y] connect $previous
  set previous_domain clk
  set previous_flop ""

  foreach flop $flops {
    lassign $flop inst domain
    set si [$inst findITerm SI]
    if {$previous_flop ne "" && $domain ne $previous_domain} {
      # The lockup latch holds the last clk bit through the high phase,
      # so the first axi_clk flop captures it without a hold race.
      set latch [new_cell $block DLLx1_ASAP7_75t_R "scan_lockup_$c" [center $inst]]
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [new_net $block "scan_lockup_q_$c"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    set previous_domain $domain
    set previous_flop $inst
  }

  # scan output through a port buffer, replacing the tie of the RTL
  set port [scan_port $block "scan_out\[$c\]"]
  set stale [$port getNet]
  $port disconnect
  prune $stale
  set buffer [new_cell $block BUFx2_ASAP7_75t_R "scan_out_buffer_$c" [center $previous_flop]]
  [$buffer findITerm A] connect $previous
  set port_net [new_net $block "scan_out_buffered_$c"]
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net
}

global_connect

puts "scan_stitch: $count flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
      [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
