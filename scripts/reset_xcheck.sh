#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_xcheck.sh  Icarus four-state reset check on RTL or netlist
# ----------------------------------------------------------------------------
# usage: scripts/reset_xcheck.sh OUTDIR [+skip_reset] [netlist.v]
set -euo pipefail

out=$1
plusarg=${2:-}
netlist=${3:-}
mkdir -p "$out"

if [ -n "$netlist" ]; then
  sources=("$netlist")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# kit models for Icarus
models=$out/models
"$(dirname "$0")/kit_models.sh" "$models"

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tb/reset_xcheck_tb.v "${sources[@]}" "$models"/*.v > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "XCHECK FAIL: the four-state bench does not build"
    exit 1
  }

vvp -n "$out/xcheck.vvp" $plusarg > "$out/run.log" 2>&1 || true
grep -E "^XCHECK" "$out/run.log" | head -12
grep -q "^XCHECK PASS" "$out/run.log"
