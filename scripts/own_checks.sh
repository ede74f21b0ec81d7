#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# own_checks.sh  The project's own checks on a final database
# ----------------------------------------------------------------------------
# usage: scripts/own_checks.sh FINAL.odb
set -uo pipefail

cd "$(dirname "$0")/.."
database=$1
logs=build/own_checks
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (see $logs/$name.log)"
    tail -8 "$logs/$name.log"
  fi
}

if [ ! -f "$database" ]; then
  echo "own_checks: FAIL no database $database"
  exit 1
fi

# Netlist of the final database for the four-state check
netlist=$logs/final.v
cat > "$logs/netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
TCL
openroad -exit -no_splash -no_init "$logs/netlist.tcl" > "$logs/netlist.log" 2>&1

step cells        env DATABASE="$database" LIMITS=1 openroad -exit -no_splash -no_init scripts/cell_report.tcl
step reset-xcheck scripts/reset_xcheck.sh "$logs/xcheck" "" "$netlist"
step scan-flush   scripts/scan_flush.sh "$database" build/scan
step power-ratio  scripts/power_ratio.sh "$database"
step floorplan    make --no-print-directory check-floorplan-only

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
