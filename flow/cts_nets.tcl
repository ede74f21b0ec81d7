# ----------------------------------------------------------------------------
# cts_nets.tcl  Clock nets for the tree builder, found by query
# ----------------------------------------------------------------------------

# The tree builder otherwise balances every gated branch against the free
# one with chains of delay buffers. With two levels of gates this gave 569 ps
# of skew and 768 ps of hold misses into the register interface (run r03).
# Naming the port net and every gate output builds each branch on its own,
# with no delay chains.
set clock_nets [list clk]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}
puts "cts_nets: [llength $clock_nets] clock nets"

# The names keep their escapes inside the braces when the flow splits the
# arguments.
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[join $clock_nets { }]}"
