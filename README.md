# attention_score: masked attention-score unit

`attention_score` is the masked attention-score unit of a sparse-transformer
training accelerator, one per compute tile. It holds a query row of 64 FP8
E4M3 values while a pattern walker issues the row's sparse key indices to two
dot-product lanes, turns each dot product into a base-2 fixed-point score,
keeps the row's running maximum and exponential sum, and sends BF16
probabilities with the row statistics to the P·V unit, at one score per
cycle. It is built flat in ASAP7 at 850 MHz with six SRAM macros. The
specification is [doc/specification.rst](doc/specification.rst), the ports
and registers are in [doc/interface.rst](doc/interface.rst).

![Placed layout, colored by unit](runs/images/r02_placed.png)

Placed layout of run r02, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, normalize pass
teal.

## Targets and results

The figures below come from commit 3ef6263 (run r02, detailed placement)
and from the testbench on the RTL of the same commit. The design is **not
signed off**: the first full pass through routing and the whole sign-off run
are still open.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -2.1 ps after detailed placement (ideal clocks) | r02 |
| Hold at SS and FF | >= 0 | +2.4 ps after detailed placement | r02 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | 2:1 at 53% starting utilization | 286.7 x 143.1 um, 53.2% | r02 |
| Routing layers | signals M1 to M7 | M2 to M7 set | flow/config.mk |
| Static IR drop at full load | <= 2% per rail | not measured | open |
| SLVT share | <= 32% of cells | 0.0% before clock tree | r02 |
| Flops behind clock gates | >= 90% | 98.7% (8,453 of 8,566) | r02 |
| Idle power / full load | <= 15% | 10.9% on the placed netlist, before the clock tree | r05 |
| Half load power / full load | <= 60% | 58.1% on the placed netlist, before the clock tree | r05 |
| Standard cells | about 50,000 (estimate) | 72,825 with `LANES` = 2 | r02 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL, the testbench (eleven runs, all passing), mutants and coverage,
the four-state reset check, the constraints of both modes, the flow through
detailed placement within 59 ps of the period, global route with no overflow
(r04), and the power ratios and scan flush on the placed netlist (r05).

Open: the clock tree (r03 and r06: several hundred picoseconds of skew,
hold misses of up to 278 ps, setup -9.5 ps on port-driven gate enables),
detailed routing and GDS,
the whole sign-off run in both modes, IR drop, the power ratios and scan
flush on the final netlist, and RTL freeze.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, Verilator, Icarus Verilog, KLayout and Python 3. Only `SIGNOFF PASS`
from `signoff run signoff/attention_score.toml` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, `signoff run signoff/attention_score.toml --only lock,design,bench,coverage,mutants`, the four-state reset check, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan and global placement |
| `make final` | clock tree, routing and the final database and GDS |
| `make report-timing REPORT_STAGE=3_5_place_dp` | setup and hold summary of a stage |
| `make power` | idle, half-load and full-load power by group and the two ratios, on a database's netlist (`DATABASE=`) |
| `make scan-flush` | shift simulation through all 16 scan chains of a database's netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

Runs and their records are in [runs/](runs/README.rst).
