#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_views.sh  Hand-off views read by the tools that use them
# ----------------------------------------------------------------------------
# usage: scripts/check_views.sh [--no-spef] HANDOFF DATABASE VIEWS_SDC
set -uo pipefail

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

design=attention_score
need_spef=1
failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

while [ $# -gt 0 ]; do
  case $1 in
    --no-spef) need_spef=0 ;;
    -*)        echo "FAIL: unknown option $1"; echo "check_views: FAIL"; exit 1 ;;
    *)         break ;;
  esac
  shift
done
if [ $# -ne 3 ]; then
  echo "usage: scripts/check_views.sh [--no-spef] HANDOFF DATABASE VIEWS_SDC"
  echo "check_views: FAIL"
  exit 1
fi
handoff=$(realpath -m "$1")
database=$(realpath -m "$2")
views_sdc=$(realpath -m "$3")

cd "$(dirname "$0")/.." || exit 1
out=build/views/$(basename "$handoff")
mkdir -p "$out" build/views/reference

# ============================================================================
# Settings
# ============================================================================

# One input and one output of the clk domain on opposite edges, timed from
# and into a register of the test top over a fixed wire load.
export VIEWS_INPUT=op_valid
export VIEWS_OUTPUT=prob_valid
export VIEWS_REGISTER=DFFHQNx1_ASAP7_75t_R
export VIEWS_WIRE_CAP=1.0

# A check arc of the model is a scalar, so it must equal the block's own
# figure to rounding. A clock-to-output arc adds the output load as a
# lumped capacitance, where the block's own timing puts it behind the port
# wire, which made up to 4.5 ps at SS on the r10 databases. A model of the
# wrong corner is off by 40 ps or more.
export VIEWS_CHECK_TOLERANCE=0.5
export VIEWS_DELAY_TOLERANCE=8.0

# ============================================================================
# Files
# ============================================================================

for file in $design.gds $design.lef ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib \
            $design.v ${design}_func.sdc ${design}_shift.sdc; do
  [ -s "$handoff/$file" ] || fail "no $file in $handoff"
done
spef=$handoff/$design.spef
if [ ! -s "$spef" ]; then
  if [ $need_spef = 1 ]; then
    fail "no $design.spef in $handoff"
  else
    echo "note: no SPEF, the block is timed on wires estimated from placement"
  fi
  spef=
fi
[ -f "$database" ] || fail "no database $database"
[ -s "$views_sdc" ] || fail "no constraints of the views $views_sdc"
if [ $failures -gt 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi

# ============================================================================
# LEF and Liberty in a test top, against the database
# ============================================================================

for corner in slow typ fast; do
  reference=build/views/reference/$corner.txt
  digest=$( { echo "$database $spef $corner"; stat -L -c '%s %Y' "$database" ${spef:+"$spef"};
              cat "$views_sdc" scripts/check_views_block.tcl scripts/check_views_libs.tcl;
              env | grep '^VIEWS_' | sort; } | sha256sum | cut -d' ' -f1 )
  if [ ! -s "$reference" ] || [ "$digest" != "$(cat "$reference.digest" 2>/dev/null)" ]; then
    rm -f "$reference" "$reference.digest"
    VIEWS_CORNER=$corner VIEWS_DATABASE=$database VIEWS_SPEF=$spef VIEWS_SDC=$views_sdc \
    VIEWS_REFERENCE=$reference \
      timeout 1800 openroad -threads 4 -no_splash -exit scripts/check_views_block.tcl \
      > "build/views/reference/$corner.log" 2>&1
    if [ ! -s "$reference" ]; then
      grep -m5 -E 'Error|error' "build/views/reference/$corner.log"
      fail "$corner: no reference timing from the database, see build/views/reference/$corner.log"
      continue
    fi
    echo "$digest" > "$reference.digest"
  fi

  VIEWS_FOLDER=$handoff VIEWS_CORNER=$corner VIEWS_REFERENCE=$reference VIEWS_WORK=$out \
    timeout 600 openroad -no_splash -exit scripts/check_views_top.tcl > "$out/top_$corner.log" 2>&1
  status=$?
  grep -E '^(pass|FAIL|note|pins): ' "$out/top_$corner.log" | sed "s/^\([a-zA-Z]*\): /\1: $corner /"
  if ! grep -q '^check_views_top: ' "$out/top_$corner.log"; then
    grep -m5 -E 'Error|error' "$out/top_$corner.log"
    fail "$corner: the test top session stopped, see $out/top_$corner.log"
  elif [ $status -ne 0 ]; then
    failures=$((failures + 1))
  fi
done

# ============================================================================
# GDS in KLayout
# ============================================================================

timeout 900 "${PYTHON_EXE:-python3}" scripts/check_views_gds.py "$handoff/$design.gds" \
  "$handoff/$design.lef" > "$out/gds.log" 2>&1
status=$?
grep -E '^(pass|FAIL|note)' "$out/gds.log"
if ! grep -q '^check_views_gds: ' "$out/gds.log"; then
  tail -5 "$out/gds.log"
  fail "the GDS check stopped, see $out/gds.log"
elif [ $status -ne 0 ]; then
  failures=$((failures + 1))
fi

# ============================================================================
# Constraints of each mode in OpenSTA
# ============================================================================

for item in "func:clk axi_clk" "shift:clk"; do
  mode=${item%%:*}
  log=$out/sdc_$mode.log
  VIEWS_NETLIST=$handoff/$design.v VIEWS_SPEF=$spef VIEWS_MODE_SDC=$handoff/${design}_$mode.sdc \
  VIEWS_CLOCKS=${item#*:} \
    timeout 1800 sta -no_splash -exit scripts/check_views_sdc.tcl > "$log" 2>&1
  if ! grep -q '^check_views_sdc: done' "$log"; then
    grep -m5 -iE 'error' "$log"
    fail "$mode: OpenSTA stopped on the constraints, see $log"
    continue
  fi
  complaints=$(sed -n '/^check_views_sdc: constraints/,/^check_views_sdc: done/p' "$log" \
               | grep -iE '^(warning|error|FAIL)')
  if [ -n "$complaints" ]; then
    echo "$complaints" | head -5
    fail "$mode: $(echo "$complaints" | wc -l) warnings on the constraints, see $log"
  else
    echo "pass: $mode constraints read on the netlist without a warning, clocks ${item#*:}"
  fi
done

if [ $failures -gt 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: PASS"
