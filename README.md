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

![Routed layout of run r25, colored by unit](runs/images/r25_final.png)

Routed layout of run r25, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black, top-level cells light
grey. The column of light grey cells left of the lane 1 key macros holds the
one repeater of each broadcast output.

## Targets and results

The figures below come from run r25, a full pass on this machine with the
flow of commit 1fe7f9c (RTL frozen at 55ddfe6), and its whole sign-off run
in both modes (figures in [runs/signoff.csv](runs/signoff.csv)), unless
another source is named. Both power ratios are met. The design is **not
signed off**: `signoff` fails one item, the slew at one clock tree buffer's
input (`electrical`), listed in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +7.0 ps, no endpoint missed | sign-off r25 |
| Hold at SS, TT and FF | >= 0 | +1.5 ps at FF in both modes, +8.2 ps at TT, +13.2 ps at SS | sign-off r25 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | 48.2 ps at SS, 42.5 ps at TT, 53.3 ps at FF, none over; the 512 broadcast data registers are an offset group (specification 7.4) | sign-off r25 |
| Clock slew at TT | <= 60 ps | 51.9 ps | sign-off r25 |
| Slew and capacitance | Liberty and SDC limits | **missed on one pin**: `clktop_29/A` 361 ps against 320 ps at SS (354 at TT, 351 at FF), every other pin met | sign-off r25 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r25 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, no router violation, DRC and LVS pass | sign-off r25 |
| Static IR drop at full load | <= 2% per rail | 1.11% (7.8 mV), no grid shape removed | sign-off r25 |
| SLVT share | <= 32% of cells | 0.8% (674 of 83,903) | own check, r25 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | own check, r25 |
| Idle power / full load | <= 15% | 14.4% on the final netlist with its parasitics (r21: 19.7%) | own check, r25 |
| Half load power / full load | <= 60% | 58.4% on the final netlist with its parasitics (r21: 61.0%) | own check, r25 |
| Standard cells | about 50,000 (estimate) | 83,903 placed with `LANES` = 2 | sign-off r25 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (the two survivors in specification 9.1) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan with its fixed outline, the power
grid (IR drop within 2%), the clock tree (port registers and clock slew
within their limits), setup and hold in both modes at every corner,
routing with no violation, both power ratios, and the hand-off views of
`make handoff` with the integration notes. The sign-off run of r25 gave 27
checks passing and one failing, and its repeat at commit 002c904, with the
failing item in the pending list, gave `SIGNOFF OPEN` with 28 passing,
the figures of [runs/signoff.csv](runs/signoff.csv) among them. On r25's final netlist every own check
passes: cells, the four-state reset check, the scan flush through all 16
chains, the power ratios (14.4% and 58.4%) and the floorplan check.

Open: one pin above the Liberty slew limit. A halfway buffer of the
flow's tree above the gates (step 3 of specification 7.4) drives loads on
both sides of it, and the input of `clktop_29`, 157 um away, sees 361 ps
at SS. The ECO stage's faster driver took 5 ps off, and a repeater with a
route of the changed nets stopped in the router with DRT-1231. The fix is
to split a net's far loads by side at the tree step, which needs a new
route. The item stands in [signoff/pending](signoff/pending). The idle clock network takes
1.0 mW against the 0.6 mW aimed for, and idle is 14.4%, above the 14%
aimed for as margin; both are within the specification's limit.

The power recovery of runs r22 to r25 clocks the broadcast bank about
120 ps early on a branch of its own, so its inputs need no hold cells,
replaces the tree builder's tree above the clock gates with two small
trees of the flow's own, puts balancing delay below the gates, and drives
each broadcast output through three cells instead of five. The record is
[runs/r25_power.rst](runs/r25_power.rst).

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
count of each run. In run r25 on this machine (15 cores, 48 GB) synthesis
to global placement took 6 minutes at 14 threads, the tree step 15 at 8,
global routing with its repairs about 40 and detailed routing 44 at 14
threads (36 GB), the ECO stage and finish about 12 minutes, and the
sign-off run with the own checks about 40, so a whole run takes about
2 h 40 min. Detailed routing of release 1.0's flow took about 3 hours.
