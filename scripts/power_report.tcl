# ----------------------------------------------------------------------------
# power_report.tcl  Power by unit with the specified macro power
# ----------------------------------------------------------------------------

# Sourced at the end of power_ratio.tcl, in its session, so the report
# takes exactly the activity and the figures of the ratio check.

set report_lines {}
proc line {args} {
  global report_lines
  lappend report_lines [join $args ""]
}
proc milliwatts {watts} { format "%12.3f" [expr {1e3 * $watts}] }

lassign $runs full - half - idle -
set names [list $full $half $idle]
set complete 1

# ============================================================================
# Completeness
# ============================================================================

foreach run $names {
  if {![dict exists $power $run] || ![dict exists $unit_power $run]} {
    fail "report: $run was not measured"
    set complete 0
  } elseif {[dict get $power $run cells] <= 0.0} {
    fail "report: $run has no standard-cell power"
    set complete 0
  }
}

# Every unit does work at full load, so a zero there is a lost annotation.
if {$complete} {
  foreach unit [concat broadcast clock $units] {
    if {[dict get $unit_power $full $unit] <= 0.0} {
      fail "report: $unit has no power at $full"
      set complete 0
    }
  }
}

# The rows must add up to the groups of the ratio check.
if {$complete} {
  foreach run $names {
    set rows 0.0
    dict for {unit value} [dict get $unit_power $run] { set rows [expr {$rows + $value}] }
    set groups [expr {[dict get $power $run cells] - [dict get $power $run leakage]}]
    if {abs($rows - $groups) > 1e-6 * abs($groups) + 1e-12} {
      fail [format "report: %s rows add up to %.6f mW, the groups to %.6f mW" \
                $run [expr {1e3 * $rows}] [expr {1e3 * $groups}]]
      set complete 0
    }
  }
}

# Macro power in mW as the specification's power grid section gives it,
# each macro at full load whatever the run.
set macro_budget {fakeram7_256x256 6.0 fakeram7_256x32 1.5}
set macro_watts  0.0
set macro_terms  {}
dict for {master count} $macro_count {
  if {![dict exists $macro_budget $master]} {
    fail "report: macro $master has no specified power"
    set complete 0
    continue
  }
  set each [dict get $macro_budget $master]
  set macro_watts [expr {$macro_watts + 1e-3 * $count * $each}]
  lappend macro_terms "$count x $each mW"
}
if {![dict size $macro_count]} {
  fail "report: the database holds no macro"
  set complete 0
}

# ============================================================================
# Table
# ============================================================================

if {$complete} {
  line "power_report: $database"
  line "corner       typical (TT Liberty views of the cells and macros)"
  line "parasitics   $parasitics"
  foreach {run file} $runs {
    line [format "%-12s %s" $run $file]
  }
  line ""
  line [format "%-40s" "power (mW)"] [join [lmap run $names {format "%12s" $run}] ""]

  set rows [list clock "clock network" broadcast "broadcast stage"]
  foreach unit $units { lappend rows $unit $unit }
  lappend rows top "top level (ports, hold buffers)"
  foreach {unit label} $rows {
    line [format "%-40s" $label] {*}[lmap run $names {milliwatts [dict get $unit_power $run $unit]}]
  }
  line [format "%-40s" "leakage"] {*}[lmap run $names {milliwatts [dict get $power $run leakage]}]
  line [format "%-40s" "standard cells"] {*}[lmap run $names {milliwatts [dict get $power $run cells]}]
  line [format "%-40s" "macros, Liberty view"] {*}[lmap run $names {milliwatts [dict get $power $run macros]}]
  line [format "%-40s" "macros, specified"] {*}[lmap run $names {milliwatts $macro_watts}]
  line [format "%-40s" "block with specified macros"] \
      {*}[lmap run $names {milliwatts [expr {[dict get $power $run cells] + $macro_watts}]}]
  line ""
  line "macros, specified: [join $macro_terms { + }], the same in every run"
  line ""

  # Buffers above the gates switch in every workload, those below only
  # while their gate is open.
  line [format "%-40s" "clock network by position"] [join [lmap run $names {format "%12s" $run}] ""]
  set parts {}
  foreach part [lsort [dict keys $clock_count]] {
    if {[string match "above *" $part]} {
      lappend parts $part "  buffers above the gates, [lindex $part 1]"
    }
  }
  lappend parts gates "  clock gates" below "  buffers below the gates"
  foreach {part label} $parts {
    set count [expr {[dict exists $clock_count $part] ? [dict get $clock_count $part] : 0}]
    line [format "%-40s" "$label ($count cells)"] \
        {*}[lmap run $names {milliwatts [expr {[dict exists $clock_power $run $part] ? [dict get $clock_power $run $part] : 0.0}]}]
  }
  line ""

  # top level cells by the name the flow gave them
  line [format "%-40s" "top level by cell name"] [join [lmap run $names {format "%12s" $run}] ""]
  foreach kind [lsort [dict keys $top_count]] {
    line [format "%-40s" "  $kind ([dict get $top_count $kind] cells)"] \
        {*}[lmap run $names {milliwatts [expr {[dict exists $top_power $run $kind] ? [dict get $top_power $run $kind] : 0.0}]}]
  }
  line ""

  set reference [dict get $power $full cells]
  foreach {run limit} [list $idle $idle_limit $half $half_limit] {
    set ratio [expr {100.0 * [dict get $power $run cells] / $reference}]
    set total [expr {100.0 * ([dict get $power $run cells] + $macro_watts) / ($reference + $macro_watts)}]
    line [format "%-12s / %-10s %6.1f%% of standard cells   limit %5.1f%%   %-4s   %5.1f%% with macros" \
              $run $full $ratio $limit [expr {$ratio <= $limit ? "pass" : "FAIL"}] $total]
  }

  set channel [open $report.tmp w]
  puts $channel [join $report_lines \n]
  close $channel
  file rename -force $report.tmp $report
  puts "power_report: written to $report"
} else {
  puts "power_report: FAIL, no report written"
}
