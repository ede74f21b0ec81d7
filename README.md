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

![Routed layout of run r21, colored by unit](runs/images/r21_final.png)

Routed layout of run r21, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black, top-level cells light
grey. The 18 places that the ECO stage changed are marked in magenta.

## Targets and results

The figures below come from run r21, the routed database of run r20 (a
full pass from a clean clone) taken through the ECO stage and the finish
steps at commit 29aae23 (RTL frozen at 55ddfe6), and its whole sign-off
run in both modes (`SIGNOFF PASS`, figures in
[runs/signoff.csv](runs/signoff.csv)), unless another source is named.
The `signoff` command passes every check, but the design is **not signed
off**, because the project's own power-ratio check fails.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +6.3 ps, no endpoint missed | sign-off r21 |
| Hold at SS, TT and FF | >= 0 | +3.0 ps at FF in both modes, +12.3 ps at TT, +20.6 ps at SS | sign-off r21 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | 44.4 ps at SS, 32.9 ps at TT, 26.3 ps at FF, none over | sign-off r21 |
| Clock slew at TT | <= 60 ps | 57.8 ps | sign-off r21 |
| Slew and capacitance | Liberty and SDC limits | met, worst slew 300 ps against 320 ps at SS | sign-off r21 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r21 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, no router violation, DRC and LVS pass | sign-off r21 |
| Static IR drop at full load | <= 2% per rail | VDD 1.11% (7.7 mV), VSS 0.93% | sign-off r21 |
| SLVT share | <= 32% of cells | 0.6% (480 of 85,204) | own check, r21 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | own check, r21 |
| Idle power / full load | <= 15% | 19.7% on the final netlist with its parasitics (r18: 19.9%), missed | own check, r21 |
| Half load power / full load | <= 60% | 61.0% on the final netlist with its parasitics (r18: 61.2%), missed | own check, r21 |
| Standard cells | about 50,000 (estimate) | 85,204 placed with `LANES` = 2 | sign-off r21 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan with its fixed outline, the power
grid (IR drop within 2%), the clock tree (port registers and clock slew
within their limits), slew and capacitance, setup and hold in both modes
at every corner, routing with no violation, and the hand-off views of
`make handoff`, each read back by its tool, with the integration notes.
The sign-off run of r21 gave `SIGNOFF PASS` with 27 checks passing and
none failing. On r21's final netlist the cell check, the four-state reset
check, the scan flush through all 16 chains and the floorplan check pass.

Open: both power ratios (19.7% at idle and 61.0% at half load, against
15% and 60%). Three attempts at the idle ratio (runs r13, r17 and r18)
have missed it, and the broadcast bus, which toggles with random data in
every workload, takes most of the idle power. The item stands in
[signoff/pending](signoff/pending) with its figure.

Power recovery in progress: runs r22 to r25 clock the broadcast bank
early on a branch of its own (no hold cells on the bus inputs), replace
the tree above the clock gates with two small trees of the flow's own, and
drive each broadcast output through three cells instead of five. On
global routes run r25 gives 14.0% at idle and 58.2% at half load, against
18.7% and 60.5% for release 1.0's flow at the same stage
([runs/r25_power.rst](runs/r25_power.rst)). These figures are estimates
before routing, and the table above still comes from run r21.

The ECO stage of `make final` closed the last timing and routing misses of
run r20 without a new route. It removed the one grid via stack that the
router had left 15 nm from a signal wire on M3, and swapped 17 cells to
another threshold voltage in place: ten towards LVT or SLVT on the setup
paths, and seven on the hold paths, where a buffer and three clock leaf
buffers became RVT and three capture registers LVT. The record is
[runs/r21_eco.rst](runs/r21_eco.rst), and that of the routed database
[runs/r20_release.rst](runs/r20_release.rst). Detailed routing is capped
at iteration 25 and takes 3 hours on this design.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its design is run r21's final
database: RTL frozen at 55ddfe6, and the flow, constraints and
configuration of commit 29aae23, which later commits leave unchanged.
`make signoff` at the tagged commit, in the build of run r21 with every
stage kept by its digest, gave `SIGNOFF PASS`, and the own checks gave
the results above.
`make handoff` on the same build gives the GDS, the LEF, Liberty for the
slow and fast corners, the netlist with scan, the SPEF and the SDC of both
modes, each read back by `make check-views` (`check_views: PASS`), and
`make power-report` gives the power by unit. The integration notes are
[doc/integration.rst](doc/integration.rst).

Known limits:

- The design is not signed off. Both power ratios miss (19.7% at idle
  against 15%, 61.0% at half load against 60%) after three attempts.
  `signoff run signoff/attention_score.toml --release`, which allows
  nothing open, was not run for that reason.
- The SRAM macros have typical Liberty views only. Timing through them
  rests on a 10% derate and is an estimate.
- Synthesis to the tree step ran at commit 8b15262 and routing at d11f228
  (run r20), each with the same inputs as at 29aae23.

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
| `make final` | clock tree, hold repair, routing, the ECO stage (grid via stacks in router violation removed, threshold-voltage swaps; repair sessions with a new route only with `ECO_CORNERS="fast slow"`), the final database and GDS |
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
count of each run. On this machine (15 cores, 48 GB) synthesis to global
placement takes about 6 minutes, the tree step 15, global routing and its
repairs about 35, detailed routing about 3 hours at 14 threads (36 GB),
the ECO stage and finish about 25 minutes, and the sign-off run with the
own checks about 75 minutes, so a whole run takes about 5 hours.
