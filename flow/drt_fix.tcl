# ----------------------------------------------------------------------------
# drt_fix.tcl  Reroute of nets left with routing violations
# ----------------------------------------------------------------------------

# The router's iterations are capped (DETAILED_ROUTE_END_ITERATION). In run
# r19 one metal spacing on M3 stood from iteration 21 to 46, with each
# iteration taking up to seven minutes. The nets named in the violations
# that remain lose their wires here and are routed again from the global
# routes, up to three rounds.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

proc drt_fix_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {violation type:} $line]} {
      incr count
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      set net NULL
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]

        # The report escapes the brackets of bus bits, as a name that holds
        # brackets is stored
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
      } elseif {[regexp {^iterm:(.+)$} $source -> name]} {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL"} { set net [$iterm getNet] }
      } elseif {[regexp {^bterm:(.+)$} $source -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} { set net [$bterm getNet] }
      } else {
        continue
      }
      if {$net eq "NULL"} {
        error "drt_fix: $source in $report matches no net"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $channel
  return [list $count $nets]
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "drt_fix: no router report $report"
}
lassign [drt_fix_nets $report] count nets
puts "drt_fix: $count violations after the router, [dict size $nets] nets"
if {$count == 0} {
  exit
}

set log_file $::env(LOG_DIR)/5_2_drt_fix.log
for {set round 1} {$round <= 3} {incr round} {
  if {[dict size $nets] == 0} {
    error "drt_fix: $count violations name no signal net"
  }

  global_route -start_incremental
  dict for {name net} $nets {
    puts "drt_fix: round $round, $name rerouted"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # An untouched pin without an access point stops the router (DRT-1231).
  # That pin's cell loses its wires and the route is repeated.
  set round_report $::env(REPORTS_DIR)/5_2_drt_fix_$round.rpt
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $round_report -verbose 1 \
                   -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]} break
    set pins {}
    if {[file exists $log_file]} {
      set channel [open $log_file]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $channel]]
      close $channel
    }
    if {$attempt > 3 || ![string match "*DRT-1231*" $message] || [llength $pins] == 0} {
      error $message
    }
    set inst [$block findInst [file dirname [lindex $pins end]]]
    if {$inst eq "NULL"} {
      error "drt_fix: no cell for [lindex $pins end]"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "drt_fix: no access point at [lindex $pins end], its cell's wires cleared"
  }

  lassign [drt_fix_nets $round_report] count nets
  puts "drt_fix: $count violations after round $round"
  if {$count == 0} break
}

if {![design_is_routed]} {
  error "drt_fix: unrouted nets"
}
file copy -force $round_report $report
write_db $::env(RESULTS_DIR)/5_2_route.odb
