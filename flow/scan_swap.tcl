# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap flip-flops for their scan twins
# ----------------------------------------------------------------------------

# This runs ahead of the floorplan, so the core is sized for scan flops. The
# scan input is parked on scan_en until the chains are stitched after global
# placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: port scan_en drives no net" }

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
      lappend unscanned "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }

  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $scan_enable
  incr swapped
}

puts "scan_swap: $swapped flip-flops swapped for scan flip-flops"
if {[llength $unscanned]} {
  puts "scan_swap: [llength $unscanned] registers have no scan twin:"
  foreach item $unscanned { puts "  $item" }
}
