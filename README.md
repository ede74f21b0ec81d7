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

![Routed layout of run r08, colored by unit](runs/images/r08_final.png)

Routed layout of run r08, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black.

## Targets and results

The figures below come from run r08 (commit 2b75807, RTL frozen at 55ddfe6)
and its whole sign-off run in both modes (`SIGNOFF FAIL`, figures in
[runs/signoff.csv](runs/signoff.csv)), unless another run is named. The
design is **not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -184.5 ps (128 endpoints); +0.2 ps on estimated wires with the slow-corner session | sign-off r08; r09 tree |
| Hold at SS and FF | >= 0 | -150.3 ps at SS, -160.7 ps at FF; +5.1 and +4.1 ps on estimated wires | sign-off r08; r09 tree |
| Port registers near the mean clock arrival | within 5% of the period | 135 ps at SS (207 of 1,327 over) | sign-off r08 |
| Clock slew at TT | <= 60 ps | 412 ps on 93 pins | sign-off r08 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | 2:1 at 53% starting utilization | core 286.7 x 143.1 um at 53.1%, 56% after routing | r08 |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | sign-off r08 |
| Static IR drop at full load | <= 2% per rail | VDD 3.53%, VSS within the limit | sign-off r08 |
| SLVT share | <= 32% of cells | 0.5% (399 of 80,771) | r08 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | r08 |
| Idle power / full load | <= 15% | 15.7% on the final netlist with its parasitics | own check, r08 |
| Half load power / full load | <= 60% | 59.2% on the final netlist with its parasitics | own check, r08 |
| Standard cells | about 50,000 (estimate) | 80,771 with `LANES` = 2 | r08 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan, and the clock plan: a root buffer
at the `clk` pin, the tree builder's tree with its over-long delay chains
trimmed, every register group balanced to one target, the SRAM clocks hung
with their registers, and scan chains reordered by clock leaf (r08). Hold is
repaired in a session of the fast corner alone and setup and hold again in
one of the slow corner alone, because a session with both corners gives
`axi_clk` the slow latency at the fast corner. On r08's final netlist the scan
flush passes through all 16 chains and the four-state reset check passes,
and the half-load ratio is met (59.2%).

Open: run r08 went from RTL to GDS and through the whole sign-off run in
both modes. Lock, design, bench, coverage, mutants, gatesim, size, equiv,
rtl, crossings, placement, macros, grid, routing, antenna, power, drc, lvs,
corners, parasitics, sdc, constrained, exceptions and goals pass. Open are
slack, clocks (port-register skew and clock slew), electrical (`scan_en`,
left unbuffered by case analysis in r08's flow), IR drop on VDD and the
idle power ratio. r09 buffers the test inputs and repairs the slow corner
after the hold session, and meets both corners on estimated wires, but is
not routed yet. Detailed routing takes about 2 h 20 min at 30 GB. Every
open item stands in
[signoff/pending](signoff/pending) with its figure.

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
| `make final` | clock tree, hold repair, routing, the final database and GDS |
| `make signoff` | `make final`, then `signoff run signoff/attention_score.toml` in both modes and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF and SDC in `build/handoff` |
| `make report-timing REPORT_STAGE=4_cts` | setup and hold summary of a stage |
| `make power` | idle, half-load and full-load power by group and the two ratios, on a database's netlist (`DATABASE=`) |
| `make scan-flush` | shift simulation through all 16 scan chains of a database's netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

Each flow stage is redone when the content of its inputs changes. Runs and
their records are in [runs/](runs/README.rst).
