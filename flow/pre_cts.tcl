# ----------------------------------------------------------------------------
# pre_cts.tcl  Clock wire model, macro clock pins and input buffers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_balance.tcl]

# The clock is routed on M4 and above, so its wires are estimated on M5
# (19 ohm/um) and not with the platform's mean of 51 ohm/um, which sized the
# tree for wires almost three times as resistive as they are.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAM clock pins on one macro tree with the
# clock gates, about 300 ps before their registers (run r03). They are hung
# on the register tree after it is built.
balance_disconnect_macros

# Tree buffers and clock gates are LVT. With the RVT BUFx24 of the tree
# builder's own choice and the RTL's ICGx1, the median register was clocked
# 683 ps after the port at the slow corner, and each unit gate drove its
# first buffer with a 100 ps slew.
set ::env(CTS_BUF_LIST) "BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L"
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "pre_cts: $swapped clock gates swapped to ICGx4_ASAP7_75t_L"

# Input port buffers go back beside their pins. The placer pulled the
# broadcast inputs' buffers to the bank in the middle, 126 um from their
# pins, so each port's driver drove that wire alone: 466 ps of slew at SS in
# run r13. The buffer at the pin drives the wire instead, and repair after
# the tree buffers it further.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match "BUF*" [[$buffer getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  lassign [$buffer getLocation] bx by
  if {abs($bx - $x) + abs($by - $y) < 20 * $dbu} continue
  $buffer setLocation $x $y
  incr moved
}
puts "pre_cts: $moved input buffers moved beside their pins"
