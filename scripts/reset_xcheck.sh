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

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
macros=$FLOW_HOME/platforms/asap7/verilog

if [ -n "$netlist" ]; then
  sources=("$netlist")
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi

# Icarus does not take the kit models' specify blocks, so it reads copies
# without them. Their timing checks drive the delayed_* copies of the
# inputs, so the copies use the inputs directly. They stay in the build
# folder.
models=$out/models
mkdir -p "$models"
for file in "$macros/fakeram7_256x256.v" "$macros/fakeram7_256x32.v" "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  python3 - "$file" "$models/$(basename "$file")" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
def drive(match):
    names = re.findall(r"delayed_(\w+)", match.group(0))
    return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)
text = re.sub(r"^\s*wire\s+delayed_[^;]*;", drive, text, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
done

iverilog -g2012 -o "$out/xcheck.vvp" -s reset_xcheck_tb \
  tb/reset_xcheck_tb.v "${sources[@]}" "$models"/*.v > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "XCHECK FAIL: the four-state bench does not build"
    exit 1
  }

vvp -n "$out/xcheck.vvp" $plusarg > "$out/run.log" 2>&1 || true
grep -E "^XCHECK" "$out/run.log" | head -12
grep -q "^XCHECK PASS" "$out/run.log"
