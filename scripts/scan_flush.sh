#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_flush.sh  Gate-level scan shift through all chains
# ----------------------------------------------------------------------------
# usage: scripts/scan_flush.sh [--break CHAIN] DATABASE OUTDIR
set -uo pipefail

fail() {
  echo "scan_flush: FAIL $*"
  exit 1
}

break_chain=
if [ "${1:-}" = --break ]; then
  break_chain=${2:-}
  [[ $break_chain =~ ^[0-9]+$ ]] || fail "--break needs a chain number"
  shift 2
fi
[ $# -eq 2 ] || fail "usage: scripts/scan_flush.sh [--break CHAIN] DATABASE OUTDIR"

root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath -ms "$1")
out=$(realpath -ms "$2")
[ -f "$database" ] || fail "no database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/{netlist.v,chains.txt,openroad.log,build.log,run.log,flush.vvp}

# ============================================================================
# Netlist and chains from the database
# ============================================================================

cat > "$out/netlist.tcl" <<'TCL'
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set out   $::env(SCAN_DIR)
set chains 16

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan loads of a net: SI pins, latch D pins and scan_out ports, reached
# through buffers and inverters, each with the inversions on the way. A
# flop output also feeds the function logic, which is passed over.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
        lappend loads [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch -regexp -- [[$inst getMaster] getName] {
        {^SDF}      { if {$pin eq "SI"} { lappend loads [list flop $inst $inverted] } }
        {^D[HL]L}   { if {$pin eq "D"} { lappend loads [list latch $inst $inverted] } }
        {^(BUF|HB)} { lappend queue [list [output_net $inst] $inverted] }
        {^INV}      { lappend queue [list [output_net $inst] [expr {!$inverted}]] }
      }
    }
  }
  return $loads
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ============================================================================
# Trace
# ============================================================================

set on_chain {}
set lines {}
set lockup_total 0
set lengths {}
set chain_flops {}
for {set c 0} {$c < $chains} {incr c} {
  set flops {}
  set inversions 0
  set lockups 0
  set end ""
  lappend chain_flops {}

  set port [$block findBTerm "scan_in\[$c\]"]
  if {$port eq "NULL"} {
    fail "chain $c: no port scan_in\[$c\]"
    continue
  }
  set net [$port getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$c\]"}]
      fail "chain $c: [llength $loads] scan loads after $after"
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "latch"} {
      incr lockups
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $on_chain [$object getName]]} {
      fail "chain $c: [$object getName] is reached twice"
      break
    }
    dict set on_chain [$object getName] $c
    lappend flops $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  lset chain_flops $c $flops

  if {$end eq ""} continue
  if {$end ne "scan_out\[$c\]"} {
    fail "chain $c: ends at $end"
    continue
  }
  if {![llength $flops]} {
    fail "chain $c: no scan flop"
    continue
  }
  set parity [expr {$inversions % 2}]
  lappend lines "$c [llength $flops] $parity"
  lappend lengths [llength $flops]
  incr lockup_total $lockups
  puts [format "chain %2d  length %4d  parity %d  lockups %d  %s .. %s" $c [llength $flops] \
          $parity $lockups [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [dict size $on_chain]} {
  fail "[expr {$scan_flops - [dict size $on_chain]}] of $scan_flops scan flops are on no chain"
}

if {[llength $failures]} { exit 1 }
puts "traced: [dict size $on_chain] scan flops in $chains chains of [tcl::mathfunc::min {*}$lengths]\
      to [tcl::mathfunc::max {*}$lengths], $lockup_total lockup latches"

# ============================================================================
# Netlist
# ============================================================================

# The self-test swaps the SI nets of two flops of one chain in memory only,
# so the chain skips the flops between them and they form a loop.
if {$::env(SCAN_BREAK) ne ""} {
  set flops [lindex $chain_flops $::env(SCAN_BREAK)]
  if {[llength $flops] < 3} { error "scan_flush: no chain $::env(SCAN_BREAK) to break" }
  set first  [[lindex $flops [expr {[llength $flops] / 3}]] findITerm SI]
  set second [[lindex $flops [expr {2 * [llength $flops] / 3}]] findITerm SI]
  set first_net  [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
  puts "broken: chain $::env(SCAN_BREAK), SI of [[$first getInst] getName] and\
        [[$second getInst] getName] swapped"
}

# Taps, fill, decaps and diodes have no model, and some have no signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/netlist.v

set file [open $out/chains.txt w]
puts $file [join $lines \n]
close $file
TCL

start=$(date +%s)
SCAN_DATABASE=$database SCAN_DIR=$out SCAN_BREAK=$break_chain \
  "${OPENROAD_EXE:-openroad}" -no_init -no_splash -threads 4 -exit "$out/netlist.tcl" \
  > "$out/openroad.log" 2>&1
status=$?
grep -E '^(traced|FAIL|broken)' "$out/openroad.log" | sed 's/^/trace: /'
if [ $status -ne 0 ] || [ ! -s "$out/netlist.v" ] || [ ! -s "$out/chains.txt" ]; then
  grep -iE 'error' "$out/openroad.log" | head -5
  fail "the chains could not be traced or the netlist not written (see $out/openroad.log)"
fi
[ "$(wc -l < "$out/chains.txt")" -eq 16 ] || fail "$(wc -l < "$out/chains.txt") chains traced, 16 expected"

# ============================================================================
# Simulation
# ============================================================================

# cell models, flop and latch outputs 50 ps late
"$root/scripts/kit_models.sh" "$out/models" 0.05 || fail "the kit models could not be prepared"

# Three times the longest chain leaves at least two lengths of data to check
# on every chain.
longest=$(sort -k2 -n "$out/chains.txt" | tail -1 | cut -d' ' -f2)
cycles=$((3 * longest + 8))

iverilog -g2012 -o "$out/flush.vvp" -s scan_flush_tb -Pscan_flush_tb.CYCLES=$cycles \
  "$root/tb/scan_flush_tb.v" "$out/netlist.v" "$out"/models/*.v > "$out/build.log" 2>&1 || {
    grep -iE 'error' "$out/build.log" | head -10
    fail "the netlist does not build in Icarus (see $out/build.log)"
  }

vvp -n "$out/flush.vvp" +chains="$out/chains.txt" > "$out/run.log" 2>&1
status=$?
grep -E '^chain ' "$out/run.log"
passed=$(grep -cE '^chain .* ok$' "$out/run.log")
grep -q '^scan_flush_tb: done' "$out/run.log" && [ $status -eq 0 ] ||
  fail "the simulation did not finish (see $out/run.log)"
[ "$passed" -eq 16 ] || fail "$((16 - passed)) of 16 chains do not shift"

echo "scan_flush: $cycles cycles in $(( $(date +%s) - start )) s"
echo "scan_flush: PASS"
