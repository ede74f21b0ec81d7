#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_models.sh  Icarus copies of the kit cell and SRAM models
# ----------------------------------------------------------------------------
# usage: scripts/kit_models.sh OUTDIR [CLOCK_TO_OUTPUT_NS]
set -euo pipefail

out=$1
delay=${2:-}
mkdir -p "$out"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
macros=$FLOW_HOME/platforms/asap7/verilog
sources=("$macros/fakeram7_256x256.v" "$macros/fakeram7_256x32.v" "$cells"/asap7sc7p5t_*_RVT_TT_*.v)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "kit_models: missing $file"; exit 1; }
done

# Icarus does not take the models' specify blocks, so the copies go
# without them. Their timing checks drive the delayed_* copies of the
# inputs, so the copies use the inputs directly. The kit models RVT only,
# and the LVT and SLVT cells behave alike, so renamed copies stand in for
# them. A flop or latch output can be given a delay, so that in a zero-delay
# gate simulation every flop samples before any output moves, however deep
# its clock branch.
python3 - "$out" "$delay" "${sources[@]}" <<'PYTHON'
import os, re, sys
out, delay, files = sys.argv[1], sys.argv[2], sys.argv[3:]

# Only inputs get an assign: some cells also declare delayed_X__bar wires,
# which their own gates drive.
def drive_delayed(module):
    text = module.group(0)
    inputs = set()
    for names in re.findall(r"^\s*input\s+([^;]*);", text, flags=re.M):
        inputs.update(re.findall(r"\w+", re.sub(r"\[[^]]*\]", "", names)))
    def drive(match):
        names = [name for name in re.findall(r"delayed_(\w+)", match.group(0)) if name in inputs]
        return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)
    return re.sub(r"^\s*wire\s+delayed_[^;]*;", drive, text, flags=re.M)

for path in files:
    text = open(path).read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text = re.sub(r"^module\b.*?^endmodule\b", drive_delayed, text, flags=re.M | re.S)
    if delay:
        text = re.sub(r"^(\s*buf) (\(QN?, int_fwire_IQN?\);)", rf"\1 #{delay} \2", text, flags=re.M)
    name = os.path.basename(path)
    open(os.path.join(out, name), "w").write(text)

    if "_RVT_" not in name:
        continue
    for flavor, tag in (("LVT", "L"), ("SLVT", "SL")):
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
        open(os.path.join(out, name.replace("_RVT_", f"_{flavor}_")), "w").write(renamed)
PYTHON
