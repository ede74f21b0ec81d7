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

The figures below name their run. Runs r08 and r09 are at commits 2b75807
and c661567 (records in [runs/](runs/README.rst)); the bench figures are
from the RTL frozen at 55ddfe6. The design is **not signed off**: the whole
sign-off run has not run on a final database yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +0.2 ps after the clock tree and repair, wires estimated | r09 |
| Hold at SS and FF | >= 0 | +5.1 ps at SS, +4.1 ps at FF after the clock tree and repair, wires estimated | r09 |
| Clock tree | balanced, SRAMs with their registers | 90% of 8,567 registers within 751 to 788 ps at SS | r08 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | 2:1 at 53% starting utilization | core 286.7 x 143.1 um, 53.1% | r08 floorplan |
| Routing layers | signals M1 to M7 | M2 to M7 set, 0 overflow at global route | r08 |
| Static IR drop at full load | <= 2% per rail | not measured | open |
| SLVT share | <= 32% of cells | 0.5% (399 of 80,771) after the clock tree | r08 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | r08 |
| Idle power / full load | <= 15% | 13.6% after the clock tree, wires estimated (r08: 14.0%) | r09 |
| Half load power / full load | <= 60% | 58.0% after the clock tree, wires estimated (r08: 58.4%) | r09 |
| Standard cells | about 50,000 (estimate) | 80,771 after the clock tree and hold repair, `LANES` = 2 | r08 |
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
`axi_clk` the slow latency at the fast corner. The power ratios and the scan
flush pass on the clock-tree database (r08).

Open: run r08 routed with no violation from the router after 2 h 20 min of
detailed routing (30 GB, eight threads), and its final database, GDS, the
whole sign-off run in both modes, IR drop and the own checks on the final
netlist are still to come. r08 was built with `scan_en` and `test_mode`
under case analysis, which left `scan_en` unbuffered (8,633 pins), and its
hold repair at the fast corner cost setup at the slow corner (-114.5 ps on
the pattern walker's ready register). r09 leaves the test inputs free in the
flow and adds the slow-corner session, meets both corners at the tree with
estimated wires, and stops before detailed routing. The idle ratio has
less than 1.5 points of margin. Every open item stands in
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
