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

![Routed layout of run r27, colored by unit](runs/images/r27_final.png)

Routed layout of run r27, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black, top-level cells light
grey. The column of light grey cells left of the lane 1 key macros holds the
one repeater of each broadcast output.

## Targets and results

The figures below come from run r27 on this machine at 14 threads, with
the flow of commit 52f12da (RTL frozen at 55ddfe6), and its sign-off run
in both modes (figures in [runs/signoff.csv](runs/signoff.csv)), unless
another source is named. `signoff run signoff/attention_score.toml` gives
`SIGNOFF PASS` (28 checks passed), and so does the same run with
`--release` (29 passed), with [signoff/pending](signoff/pending) empty.
Every own check passes on the final database. Run r27 is release 1.1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +13.2 ps, no endpoint missed | sign-off r27 |
| Hold at SS, TT and FF | >= 0 | +3.3 ps at FF in both modes, +10.2 ps at TT, +15.5 ps at SS | sign-off r27 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | 35.7 ps at SS, 30.1 ps at TT, 33.5 ps at FF, none over; the 512 broadcast data registers are an offset group (specification 7.4) | sign-off r27 |
| Clock slew at TT | <= 60 ps | 43.1 ps worst of 8,567 register clock pins | sign-off r27 |
| Slew and capacitance | Liberty and SDC limits | worst slew 309 ps against 320 ps at SS (`port_repeater_98/A`), worst load 13.5 fF against 23.0 fF | sign-off r27 |
| A buffer or pad at every switching port | sign-off rule | met | sign-off r27 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r27 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, no router violation, DRC and LVS pass | sign-off r27 |
| Static IR drop at full load | <= 2% per rail | 1.11% (7.7 mV), no grid shape removed | sign-off r27 |
| SLVT share | <= 32% of cells | 0.5% (423 of 80,781) | own check, r27 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | own check, r27 |
| Idle power / full load | <= 15% | 14.3% on the final netlist with its parasitics (r21: 19.7%) | own check, r27 |
| Half load power / full load | <= 60% | 58.4% on the final netlist with its parasitics (r21: 61.0%) | own check, r27 |
| Standard cells | about 50,000 (estimate) | 80,781 placed with `LANES` = 2 | own check, r27 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (the two survivors in specification 9.1) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan with its fixed outline, the power
grid (IR drop within 2%), port registers within their limits at every
corner, setup and hold in both modes at every corner, clock and data slew,
a buffer at every switching port, routing with no violation, DRC and LVS,
both power ratios of the specification, and the hand-off views of `make
handoff` with the integration notes. Sign-off passes in both modes, with
and without `--release`, and every own check passes on run r27's final
netlist: cells, the four-state reset check, the scan flush through all 16
chains, the power ratios (14.3% and 58.4%) and the floorplan check.

Open:

- Idle takes 14.3% of full load, inside the specification's 15% but above
  the 14% aimed for as margin (run r26 reached 13.8% without the port
  buffers that sign-off requires). The 887 input buffers take 0.16 mW at
  idle, the broadcast output drivers and repeaters 2.28 mW, and the clock
  network above the gates 0.70 mW against 0.6 mW aimed for. A tree step
  with halfway buffers above the gates only beyond 80 um, tried on run
  r27's placement, took 0.04 mW off (12.3% against 12.4% at the tree
  step) and was not routed.
- Review cases PR-10, PR-12 and PR-14 (doc/design_review.rst) wait for the
  next route: the branch pass of the global-route clock step is to skip the
  bank, use a smaller buffer above the gates, and take a prefix of its own.
  Run r27 did not meet any of these cases.

The record is [runs/r27_port_buffers.rst](runs/r27_port_buffers.rst); the
power recovery of runs r22 to r26 is in
[runs/r25_power.rst](runs/r25_power.rst) and
[runs/r26_power.rst](runs/r26_power.rst).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`, run r27's final database with
`SIGNOFF PASS` in both modes and with `--release`, idle at 14.3% and half
load at 58.4% of full load.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, run r21's final database with
`SIGNOFF PASS` and both power ratios missed (19.7% at idle, 61.0% at half
load). Its record is [runs/r21_eco.rst](runs/r21_eco.rst).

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
| `make final` | clock tree, hold repair, routing, the ECO stage (grid via stacks in router violation removed, faster clock cells above late port registers, threshold-voltage swaps; repair sessions with a new route only with `ECO_CORNERS="fast slow"`), the final database and GDS |
| `make signoff` | `make final`, then `signoff run signoff/attention_score.toml` in both modes and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC in `build/handoff`, each read back by `make check-views` |
| `make handoff-figures` | clock insertion delay and interface margins of the final database at each corner |
| `make power-report` | power by unit with the macros at their specified figures and both ratios, in `build/power/report.txt` |
| `make report-timing REPORT_STAGE=4_cts` | setup and hold summary of a stage |
| `make power` | idle, half-load and full-load power by group and the two ratios, on a database's netlist (`DATABASE=`) |
| `make scan-flush` | shift simulation through all 16 scan chains of a database's netlist |
| `python3 model/make_cases.py` | regenerates `tests/cases` from the reference model |

Each flow stage is redone when the content of its inputs changes. Runs and
their records are in [runs/](runs/README.rst).

A rebuild from a clean clone is `make signoff NUM_CORES=14`. The stages
repeat exactly only at a fixed thread count, and the records name the
count of each run. On this machine (15 cores, 48 GB) run r26 took 7
minutes from synthesis to detailed placement and 11 for the tree step;
run r27, whose first stages' stamps match those of the current flow,
took 92 minutes for routing (about 20 for global routing with its
repairs and 1 h 11 min for detailed routing, 35 GB), 8 for the ECO and
final stages, 13 for the sign-off run at 12 threads and 10 for the own
checks. A whole run therefore takes about 2 h 20 min; run r27 was not
rebuilt whole in one pass. `SIGNOFF_FLAGS`
takes `--record` or `--release`, never both in one run.
