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

![Routed layout of run r30, colored by unit](runs/images/r30_final.png)

Routed layout of run r30, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black, top-level cells light
grey. The column of light grey cells left of the lane 1 key macros holds the
one repeater of each broadcast output.

## Targets and results

The RTL was mended at commit 9493a47 for four defects that new testbench
tests show, and the block was laid out again as run r28 (record
[runs/r28_mend.rst](runs/r28_mend.rst)), on this machine at 12 threads
with the flow of commit 44c728a. Run r30 (record
[runs/r30_clock_tree.rst](runs/r30_clock_tree.rst)) is the ECO stage of
commit ef23f1d on run r28's routed database, which mends its two clock
misses. The figures below come from run r30's sign-off run in both modes
(figures in [runs/signoff.csv](runs/signoff.csv)) and the own checks on
its final database, unless another source is named.
`signoff run signoff/attention_score.toml` gives `SIGNOFF PASS`, also
with `--release`, and every own check passes, so the mended block is
signed off as release 1.2.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | +8.7 ps, no endpoint missed | sign-off r30 |
| Hold at SS, TT and FF | >= 0 | +3.2 ps at FF, +16.9 ps at TT, +29.7 ps at SS | sign-off r30 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | met at every corner by all 813 (run r28: `u_score_scale/reset_q` 94.1 ps before the mean at SS); the 512 broadcast data registers are an offset group (specification 7.4) | sign-off r30 |
| Clock slew at TT | <= 60 ps | 59.0 ps worst, `u_dot_lane_1/slot0_high[218]` (run r28: 87.8 ps) | sign-off r30 |
| Slew and capacitance | Liberty and SDC limits | met at every corner (run r28: worst slew 298.7 ps against 320 ps at SS) | sign-off r30 |
| A buffer or pad at every switching port | sign-off rule | met | sign-off r30 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 (`test=full_load`); 1,000 for rows of 256 and 128 alternating and for random rows under the half rule (`test=half_rule`) | bench |
| Row end to first probability | <= 32 cycles | 30 worst, also on every row after stalls of 200 to 1,000 cycles (`test=backpressure`) and on the first row after a core reset (`test=reset_core`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r30 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, no router violation, DRC and LVS pass | sign-off r30 |
| Static IR drop at full load | <= 2% per rail | 1.10% (7.7 mV), no grid shape removed | sign-off r30 |
| SLVT share | <= 32% of cells | 0.7% (555 of 81,365) | own check, r30 |
| Flops behind clock gates | >= 90% | 98.3% (8,587 of 8,736) | own check, r30 |
| Idle power / full load | <= 15% | 14.2% on the final netlist with its parasitics | own check, r30 |
| Half load power / full load | <= 60% | 58.3% on the final netlist with its parasitics | own check, r30 |
| Standard cells | about 50,000 (estimate) | 81,365 placed with `LANES` = 2 | own check, r30 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 (the two survivors in specification 9.1) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed on the mended RTL (commit 9493a47) and run r30: the specification,
the bit-exact reference model and its cases, the RTL (frozen), the
testbench (twelve runs, all passing, with the four tests that fail on the
RTL before the mend), mutants and coverage in continuous integration, the
four-state reset check, the proofs of `make proof`, the constraints of
both modes, the floorplan with its fixed outline, the power grid (IR drop
within 2%), setup and hold in both modes at every corner, port register
skew and clock slew, data slew and capacitance, a buffer at every
switching port, routing with no violation, DRC and LVS, and every own
check on run r30's final netlist: cells, the four-state reset check, the
scan flush through all 16 chains, both power ratios (14.2% and 58.3%) and
the floorplan check. `make final` rebuilds run r30 from run r28's flow
with the ECO step `flow/eco_tree.tcl` (on by default, `ECO_TREE=0`
leaves it out). Run r32 ([runs/r32_rebuild.rst](runs/r32_rebuild.rst))
rebuilt it in one pass from a clean clone with `make signoff
NUM_CORES=12`. Its final database writes the same DEF as run r30's, and
its sign-off run gave `SIGNOFF PASS` with every own check passing.

The hand-off views were rebuilt from run r30 with `make handoff` and
pass `make check-views`. The integration notes give run r30's views,
clock insertion, drop, power and interface figures.

Open:

- The clock pin of `u_dot_lane_1/slot0_high[218]` reads 59.0 ps at TT,
  1 ps inside the limit.
- The ECO router reports 614 metal spacings on M1 and M2 on wires read
  back from run r28, each on a clock net with the tree's non-default
  rule (double spacing). The sign-off's router check holds those nets to
  the kit's spacing, and DRC passes. Why run r28's route stage reported
  none was not found (record of run r30).
- Review cases PR-10, PR-12 and PR-14 (doc/design_review.rst) are open:
  the branch pass of the global-route clock step is to skip the bank, use
  a smaller buffer above the gates, and take a prefix of its own.

The record of the mend is [runs/r28_mend.rst](runs/r28_mend.rst), and that
of run r27 [runs/r27_port_buffers.rst](runs/r27_port_buffers.rst).
The power recovery of runs r22 to r26 is in
[runs/r25_power.rst](runs/r25_power.rst) and
[runs/r26_power.rst](runs/r26_power.rst).

## Release 1.2

Release 1.2 is run r30's final database, built by the flow of commit
ef23f1d on run r28's routed database, with `SIGNOFF PASS` in both modes
and with `--release` (29 passed), idle at 14.2% and half load at 58.3% of
full load. It is the commit that adds this section, tagged `v1.2`.

## Release 1.1

Release 1.1 is commit 621a686 (tag `v1.1`), run r27's final database with
`SIGNOFF PASS` in both modes and with `--release`, idle at 14.3% and half
load at 58.4% of full load.

## Release 1.0

Release 1.0 is commit 0342f62 (tag `v1.0`), run r21's final database with
`SIGNOFF PASS` and both power ratios missed (19.7% at idle, 61.0% at half
load). Its record is [runs/r21_eco.rst](runs/r21_eco.rst).

The RTL is frozen at commit 9493a47 (specification section 10). A later
RTL change needs a reason from a report, a review finding or a failing
test.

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
| `make final` | clock tree, hold repair, routing, the ECO stage (grid via stacks in router violation removed, faster clock cells above late port registers, threshold-voltage swaps; repair sessions with a new route only with `ECO_CORNERS="fast slow"`, clock pin repairs with a new route of the changed nets only with `ECO_TREE=1`), the final database and GDS |
| `make signoff` | `make final`, then `signoff run signoff/attention_score.toml` in both modes and the project's own checks on the final database |
| `make handoff` | GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC in `build/handoff`, each read back by `make check-views` |
| `make handoff-figures` | clock insertion delay and interface margins of the final database at each corner |
| `make power-report` | power by unit with the macros at their specified figures and both ratios, in `build/power/report.txt` |
| `make report-timing REPORT_STAGE=4_cts` | setup and hold summary of a stage |
| `make power` | idle, half-load and full-load power by group and the two ratios, on a database's netlist (`DATABASE=`) |
| `make scan-flush` | shift simulation through all 16 scan chains of a database's netlist |
| `make proof` | the PDR proofs of the pattern walker's issue wait (specification 9.1), outside continuous integration |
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
rebuilt whole in one pass. Run r28 at 12 threads took 3 minutes for
synthesis, 3 for the floorplan, 9 for placement, 32 for the tree step and
about 45 for global routing with its repairs, 2 h 05 min for detailed
routing, 9 for the ECO stage, 8 for the final stage, about 29 for the
sign-off run at 11 threads and 30 for the own checks beside it. Run r32,
the whole build from a clean clone at 12 threads, took 5 h 22 min to the
GDS, with 2 h 27 min in detailed routing (34 GB) and 62 min in the ECO
stage. `SIGNOFF_FLAGS`
takes `--record` or `--release`, never both in one run.
