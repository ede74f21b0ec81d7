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

![Routed layout of run r13, colored by unit](runs/images/r13_final.png)

Routed layout of run r13, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black.

## Targets and results

The figures below come from run r13 (flow and configuration of commit
ad7efc6, RTL frozen at 55ddfe6) and its whole sign-off run in both modes
(`SIGNOFF OPEN`, figures in [runs/signoff.csv](runs/signoff.csv)), unless
another source is named. The design is **not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -13.8 ps (7 endpoints), output setup +99.3 ps | sign-off r13 |
| Hold at SS, TT and FF | >= 0 | -67.6 ps at SS, -92.9 ps at TT, -111.8 ps at FF (55 endpoints, register interface to operand entry) | sign-off r13 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | 134.3 ps at SS (14 of 1,327 over), 125.4 ps at TT, 120.5 ps at FF | sign-off r13 |
| Clock slew at TT | <= 60 ps | 68.2 ps on 4 pins | sign-off r13 |
| Slew and capacitance | Liberty and SDC limits | 221 pins over 320 ps at SS (worst 466 ps), capacitance within | sign-off r13 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r13 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | sign-off r13 |
| Static IR drop at full load | <= 2% per rail | VDD 1.12% (7.9 mV), VSS 0.99% | sign-off r13 |
| SLVT share | <= 32% of cells | 0.5% (413 of 82,873) | own check, r13 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | own check, r13 |
| Idle power / full load | <= 15% | 18.3% on the final netlist with its parasitics (r11: 14.1%) | own check, r13 |
| Half load power / full load | <= 60% | 60.3% on the final netlist with its parasitics (r11: 58.3%) | own check, r13 |
| Standard cells | about 50,000 (estimate) | 82,873 placed with `LANES` = 2 | sign-off r13 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan with its fixed outline, the power
grid (IR drop within 2% on both rails), and the hand-off views of
`make handoff`, each read back by its tool (built from run r11). In the
sign-off run of r13, lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals
pass. On r13's final netlist the scan flush passes through all 16 chains,
the four-state reset check passes, and the cell and floorplan checks pass.

Open: slack (setup -13.8 ps at SS, hold -111.8 ps at FF on the register
interface's paths into the operand entry registers), clocks (14 operand
entry registers up to 134 ps from the mean, four clock pins at 68 ps),
electrical (slew on 221 pins at SS), and both power ratios (18.3% at idle
and 60.3% at half load, which passed in run r11). The causes are in
[runs/r13_routed_clock.rst](runs/r13_routed_clock.rst). The tree step
balances long clock nets on an estimate that the routed wires do not keep,
the hold of `axi_clk`'s paths was last repaired before global routing, and
the broadcast inputs' buffers sit 126 um from their pins. Every open item
stands in [signoff/pending](signoff/pending) with its figure.

The flow on main has changes since r13 that no routed run has tested yet:
clock nets longer than 50 um are split before balancing, input buffers
stand at their pins, the hold of `axi_clk`'s paths is repaired after
global routing at the fast corner alone, and slew is repaired to a 20%
margin. A trial of the tree changes through global routing (r14) put the
port registers within +72.9 ps of the mean at SS on global-route wires,
against +149.3 ps for r13, so the clocks class needs more than this step.
The ECO stage that repaired hold at the fast corner in run r11
stopped in its incremental detailed route (DRT-1231) and is off by default.

The RTL is frozen at commit 55ddfe6 (specification section 10). A later RTL
change needs a reason from a report, a review finding or a failing test.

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
| `make final` | clock tree, hold repair, routing, the ECO stage (`ECO_CORNERS="fast slow"`, off by default), the final database and GDS |
| `make signoff` | `make final`, then `signoff run signoff/attention_score.toml` in both modes and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC in `build/handoff`, each read back by `make check-views` |
| `make handoff-figures` | clock insertion delay and interface margins of the final database at each corner |
| `make power-report` | power by unit with the macros at their specified figures and both ratios, in `build/power/report.txt` |
| `make report-timing REPORT_STAGE=4_cts` | setup and hold summary of a stage |
| `make power` | idle, half-load and full-load power by group and the two ratios, on a database's netlist (`DATABASE=`) |
| `make scan-flush` | shift simulation through all 16 scan chains of a database's netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

Each flow stage is redone when the content of its inputs changes. Runs and
their records are in [runs/](runs/README.rst).
