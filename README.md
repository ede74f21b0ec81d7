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

![Routed layout of run r18, colored by unit](runs/images/r18_final.png)

Routed layout of run r18, colored by unit: lane 0 blue, lane 1 green, key
macros and score macros dark grey, broadcast bank orange, operand input
purple, pattern walker pink, scale stage red, normalizer yellow, normalize
pass teal, output stage brown, clock cells black, top-level cells light
grey.

## Targets and results

The figures below come from run r18 (flow and configuration of commit
4baa726, RTL frozen at 55ddfe6) and its whole sign-off run in both modes
(`SIGNOFF OPEN`, figures in [runs/signoff.csv](runs/signoff.csv)), unless
another source is named. The design is **not signed off**.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C, 5% OCV | 1.176 ns, WNS >= 0 | -4.6 ps (7 endpoints, key store 0 to lane 0's alignment votes) | sign-off r18 |
| Hold at SS, TT and FF | >= 0 | mode func: met (+3.8 ps at FF); mode shift: -67.7 ps at SS, -47.2 ps at TT, -31.9 ps at FF (`axi_rst_n` into its synchronizer) | sign-off r18 |
| Port registers near the mean clock arrival | within 5% of the period (58.8 ps) at every corner | 118.2 ps at SS (5 of 1,327 over, pattern walker), 81.4 ps at TT, 61.3 ps at FF (1 each) | sign-off r18 |
| Clock slew at TT | <= 60 ps | 46.1 ps | sign-off r18 |
| Slew and capacitance | Liberty and SDC limits | 12 pins over 320 ps at SS (worst 360 ps), capacitance within | sign-off r18 |
| Throughput | >= 995 scores per 1,000 cycles | 1,000 | bench `test=full_load` |
| Row end to first probability | <= 32 cycles | 30 worst (`test=lengths`) | bench |
| Outline | die at most 42,900 um2 | 290.8 x 147.4 um, 42,861 um2 | sign-off r18 `goals` |
| Routing layers | signals M1 to M7 | M2 to M7, 0 router violations, DRC and LVS pass | sign-off r18 |
| Static IR drop at full load | <= 2% per rail | VDD 1.11% (7.7 mV), VSS 0.95% | sign-off r18 |
| SLVT share | <= 32% of cells | 0.4% (312 of 84,509) | own check, r18 |
| Flops behind clock gates | >= 90% | 98.6% (8,449 of 8,566) | own check, r18 |
| Idle power / full load | <= 15% | 19.9% on the final netlist with its parasitics (r17: 20.1%) | own check, r18 |
| Half load power / full load | <= 60% | 61.2% on the final netlist with its parasitics (r17: 61.1%) | own check, r18 |
| Standard cells | about 50,000 (estimate) | 84,509 placed with `LANES` = 2 | sign-off r18 |
| Mutants caught | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.75% of lines, 99.34% of branches, nothing excluded | sign-off `coverage` |

## What is closed and what is open

Closed: the specification, the bit-exact reference model and its cases, the
full RTL (frozen), the testbench (eleven runs, all passing), mutants and
coverage in continuous integration, the four-state reset check, the
constraints of both modes, the floorplan with its fixed outline, the power
grid (IR drop within 2%), and the hand-off views of `make handoff`, each
read back by its tool, with the integration notes, all from run r18. In the
sign-off run of r18, lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, sdc, constrained, exceptions and goals
pass. On r18's final netlist the cell check, the four-state reset check,
the scan flush through all 16 chains and the floorplan check pass.

Open: slack (setup -4.6 ps at SS, hold of `axi_rst_n` in mode shift),
clocks (5 port registers up to 118.2 ps from the mean at SS), electrical
(slew on 12 pins at SS) and both power ratios (19.9% at idle and 61.2% at
half load). The broadcast bus toggles with random data in every workload,
and its drivers, repeaters, hold buffers and registers take 4.55 of the
6.11 mW at idle. Three attempts at the idle ratio (runs r13, r17 and r18)
have missed it. The causes and the next changes are in
[runs/r18_bank_west.rst](runs/r18_bank_west.rst). Every open item stands
in [signoff/pending](signoff/pending) with its figure.

Run r18 moved the broadcast bank to the west edge, beside its input pins,
so that the long run of each bus bit toggles only on valid beats. The bus
wires took 0.64 mW less at idle, but the short inputs then needed about
five hold buffers each, which took 0.48 mW more. The same run brought the
setup miss from -34.3 to -4.6 ps, met hold in mode func, and the clock
slew at TT within its limit. The ECO stage that would repair on the routed
database stopped in its incremental detailed route (DRT-1231) in run r11
and is off by default.

The flow has changed since run r18 for each open sign-off item: the
shift-mode hold sessions now see the registers behind clock gates, the
scan chains end on clock leaves near the mean (all five port registers
over in r18 were chain ends), a last port move runs on the final global
routes, and the global-route repair works to a 30% slew margin and a
25 ps setup margin. Run r19 takes these changes through the whole flow
from a clean clone (commit 1c22f74). Its record is
[runs/r19_clean_clone.rst](runs/r19_clean_clone.rst). On its global
routes setup met with +19.1 ps at SS, hold with +10.6 ps at FF, and no port register
was beyond 58.8 ps of the mean, chain ends included, but its detailed
route was still at one violation after 45 iterations and the run did not
reach the sign-off. The figures above therefore remain those of r18.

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
