# ----------------------------------------------------------------------------
# scan_reorder.tcl  Chain order by clock leaf after the tree
# ----------------------------------------------------------------------------

# Each chain keeps its flops, its ports and its lockup latch, but its clk
# flops are reordered so that neighbours share a clock leaf net. A shift
# path inside one leaf has no skew and little on-chip variation, while one
# between leaves needed a hold buffer almost every time (7,699 hold misses
# after the tree with the order of global placement).

proc reorder_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_lockup_* [$inst getName]]
        || [string match scan_out_buffer_* [$inst getName]]} {
      return $iterm
    }
  }
  # a buffer that repair put on the way
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [reorder_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reorder_chain {block chain} {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set start $net
  set flops {}
  while 1 {
    set iterm [reorder_scan_input $net]
    if {$iterm eq ""} {
      error "scan_reorder: chain $chain breaks at net [$net getName]"
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "SI"} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail [$iterm getInst]

  # The synchronizer first stage must not end the clk part.
  set groups [dict create]
  set index 0
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set total 0
    foreach member $members {
      incr total [lindex $member 0]
    }
    lappend keyed [list [expr {double($total) / [llength $members]}] $members]
  }
  set keyed [lsort -real -index 0 $keyed]

  # The first and last flops are port registers, whose clock must stay
  # within 58.8 ps of the mean. Run r18 ended chains on the free tree's west
  # end and on key store 1's capture leaves, 118 and 65 ps after it, so the
  # two leaves nearest the mean go to the ends.
  set mean [balance_mean $::balance_all]
  set nearness {}
  set position 0
  foreach item $keyed {
    set arrivals {}
    foreach member [lindex $item 1] {
      set arrival [balance_arrival [lindex $member 1] CLK]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    set offset 1e9
    if {[llength $arrivals] > 0} {
      set offset [expr {abs([balance_mean $arrivals] - $mean)}]
    }
    lappend nearness [list $position $offset]
    incr position
  }
  if {[llength $keyed] > 2} {
    lassign [lsort -real -index 1 $nearness] first last
    set first [lindex $first 0]
    set last  [lindex $last 0]
    set middle {}
    for {set position 0} {$position < [llength $keyed]} {incr position} {
      if {$position != $first && $position != $last} {
        lappend middle [lindex $keyed $position]
      }
    }
    set keyed [list [lindex $keyed $first] {*}$middle [lindex $keyed $last]]
  }

  set ordered {}
  foreach item $keyed {
    foreach member [lindex $item 1] {
      lappend ordered [lindex $member 1]
    }
  }
  if {[string match *stage1_n* [[lindex $ordered end] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  # rewire
  set previous $start
  foreach inst $ordered {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set pin [expr {[string match scan_lockup_* [$tail getName]] ? "D" : "A"}]
  [$tail findITerm $pin] disconnect
  [$tail findITerm $pin] connect $previous

  set leaves [dict size $groups]
  return [list [llength $ordered] $leaves]
}

set block [ord::get_db_block]
set summary {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend summary [reorder_chain $block $chain]
}
puts "scan_reorder: flops and clock leaves per chain: $summary"
