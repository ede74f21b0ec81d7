.. ----------------------------------------------------------------------------
.. r13_routed_clock.rst  Fifth full pass, gate buffers at their leaf
.. ----------------------------------------------------------------------------

=====================================
Run r13: Clock Buffers at Their Leaf
=====================================

Run r13 rebuilt the design from the floorplan with the flow of commit
ad7efc6 and took it through routing, the finish steps and the whole
sign-off run. Run r12 was the same flow as r11 with the macro grid halo and
the slew repair after global routing (commit 2cca8c2). It was stopped in its
global-route repair, once the tree changes below were ready, and has no
routed result.

Clock tree
==========

Cause
-----

In run r11 the final isolation pass of the tree step placed each gate's own
buffer beside the gate and fed it from the net above the gate's leaf buffer.
For the key store and operand entry gates that net was the one of
``delaybuf_60_clk``, which then ran 268 um across lane 1 once routed. A clock
report of r11's final database on its extracted parasitics shows the
inputs of the buffers on that net at up to 234.7 ps of slew at SS, the
operand entry registers late against the mean, and 226 port registers
beyond 58.8 ps at SS.

::

   clock_report: slow, 8567 registers
   clock_report: port registers 1350, 226 beyond 58.8 ps of the mean, worst +95.1 ps at u_pattern_walker/ready_q$_SDFF_PP0_
   clock_report: clock buffer inputs 1794, 230 above 60 ps
       234.7 ps  clkleaf_gate_160/A  driven by delaybuf_60_clk
       230.3 ps  clkbuf_leaf_4_clk/A  driven by delaybuf_60_clk
       184.3 ps  wire15461/A  driven by clkbuf_2_3_0_u_operand_input\/entry1_clk

Fix
---

The changes of commit ad7efc6 are listed below.

- A gate's own buffer stands beside its leaf buffer and drives the long wire
  to the gate alone, so the net above stays short.
- The delay chain in front of a macro stands at the macro's clock pin. It
  stood at the macro's origin, 42 um away, which gave the score macros'
  clock pins 94 ps of slew at SS in the first trial of this run.
- Tree buffers that give more than 65 ps at a register, gate or macro clock
  pin (75 ps before), or more than 90 ps at another tree buffer's input,
  become BUFx12f, before balancing and after it, and a third balancing round
  follows. In the second trial, with the upsizing after balancing alone,
  the pattern walker's ``error_q`` came out 62 ps before the mean.
- Port registers more than 30 ps after or 40 ps before the mean move to a
  clock net of their domain within 30 um whose registers are near the mean.
  This moved ``ready_q`` to ``clkleaf_far_8``.
- A third session after the tree step repairs the hold of input port paths
  in mode ``shift`` (17 buffers, from -28.9 to +21.3 ps at SS and FF).
- Setup after global routing is repaired to a 15 ps margin.

The tree after the tree step, with wires estimated from placement, is
compared with run r11 below (``make clock-report``).

=========================================  ===============  ===============
Figure                                     r11              r13
=========================================  ===============  ===============
Median register arrival, SS                537 ps           535 ps
5% to 95%, SS                              484 to 585 ps    512 to 579 ps
Port registers from the mean, worst, SS    +104.3 ps        +43.2 ps
Port registers from the mean, worst, FF    42.8 ps          -30.7 ps
Register clock pins above 60 ps, SS        0                0
Tree buffer inputs above 60 ps, SS         215              219
Worst tree buffer input, SS                112.7 ps         102.7 ps
=========================================  ===============  ===============

Global route
============

Global routing ended with no overflow (903,905 um of wire). On global-route
parasitics, setup started at -144.0 ps and hold at -202.5 ps with both
corners loaded. Slew repair found 486 violations and inserted 843 buffers in
485 nets. Setup repair reached +15.1 ps against its 15 ps margin with 29
buffers and 243 resized cells. Hold repair, with ``axi_clk``'s paths left
out, found 1,886 endpoints, worst -156.9 ps on the operand input's entry
registers, and met its 15 ps margin with 925 buffers. After the incremental
route setup stood at -5.1 ps.

::

   grt_repair: after
   worst slack max -5.1
   worst slack min -247.7
   tns max -5.1

The clock report of the global-routed database shows that the estimate of
the tree step does not hold on the routed wires. At SS 152 port registers
stand more than 58.8 ps from the mean, worst +149.3 ps on the operand
input's ``entry1_data[210]``, and the key macros' buffers and one leaf of
the operand entry tree see 270 to 350 ps at their inputs.

::

   clock_report: slow, 8567 registers
   clock_report: arrival min 526.3 p5 539.9 p50 613.9 p95 698.5 max 780.4 mean 612.9 ps
   clock_report: port registers 1350, 152 beyond 58.8 ps of the mean, worst +149.3 ps at u_operand_input/entry1_data[210]$_DFF_P_
   clock_report: clock buffer inputs 1879, 299 above 60 ps
       349.2 ps  clkbuf_leaf_27_u_operand_input\/entry1_clk/A  driven by clkbuf_2_3_0_u_operand_input\/entry1_clk
       276.2 ps  clkleaf_macro_4/A  driven by clkbuf_leaf_4_clk
       212.9 ps  wire15461/A  driven by clkbuf_2_3_0_u_operand_input\/entry1_clk

The operand entry registers of one gate sit in two groups, 28 of them near
lane 1's key macros at x = 175 to 200 um and the rest in the west strip.
The tree builder drives both from one BUFx12f at x = 87.5 um, over 77 um to
the west leaf and 58 um to a repair buffer that drives the east leaves
another 75 um away. The key macros' buffers at the north edge hang on a
leaf 110 to 145 um to the south. Those nets are estimated on straight M5
segments in the tree step, while the global routes climb over the macros
and detour, so the tree step balances against delays that the routed
wires do not keep. r11's extracted figures on the same nets (184.3 ps at
``wire15461``) match the global-route estimate rather than the tree
step's.

A trial of the tree builder with ``CTS_BUF_DISTANCE`` = 40 um (build r14,
tree step only) put all 512 broadcast data registers about 140 ps after the
mean, since their gate's subtree got deeper and the balancing can delay
early groups but cannot speed up late ones. The port pass then found 782
port registers outside its window and moved 101 operand entry registers
onto two leaf nets. The trial was dropped, and the port pass is to take at
most four registers a net.

A third trial (build r14) ran the tree step of commit 23b5ff1 and its
global route with the repair after it. The tree step split 55 clock nets
longer than 50 um and moved 647 input buffers beside their pins. On the
global routes the port registers came out within +72.9 ps of the mean at
SS (r13: +149.3 ps), with 55 beyond 58.8 ps (r13: 152), and 188 tree buffer
inputs above 60 ps (r13: 299). The slowest nets left are on the free tree
(``clkbuf_4_11__f_clk_regs`` to a new buffer, 236 ps at its input) and in
lane 0's product tree. Setup after the repair was +13.2 ps. The hold
session of the fast corner alone met its margin on every path of
``axi_clk`` (from -105.4 ps, 263 buffers) but left the broadcast inputs'
paths at -10.1 ps, which the session with both corners had met, so it now
repairs input port paths as well. That session's process ended after its
last report without writing its database, for a reason not found, so r14
has no database after it.

The first version of that change named clk's registers with
``all_registers -clock clk``, which also returns the registers behind the
``axi_clk`` gate, so on a second global route of the same tree with the
smaller repeaters (build r15: 1,522 repeaters in 868 nets) it left the
register interface's paths at -106.1 ps. With those registers taken out by
name, the session on r15's database met its margin on every ``axi_clk``
path (300 buffers). Paths between clk's registers stay at up to -33.9 ps at
the fast corner alone there, on scan inputs of the operand input that the
session with both corners also failed to repair.

::

   clock_report: slow, 8567 registers
   clock_report: arrival min 580.9 p5 616.2 p50 658.9 p95 762.7 max 877.7 mean 669.1 ps
   clock_report: port registers 1350, 55 beyond 58.8 ps of the mean, worst +72.9 ps at u_operand_input/entry1_data[217]$_DFF_P_
   clock_report: clock buffer inputs 1870, 188 above 60 ps

Detailed route
==============

The router finished with 0 violations after 6,429 s for the route stage as
a whole (global route, its repair and the detailed route, 12 threads).

Sign-off
========

``make signoff SIGNOFF_FLAGS=--record`` ran on the final database of this
run (no ECO) and ended in ``SIGNOFF OPEN``: 25 checks passed, and slack,
clocks and electrical stayed open on their pending rows. The figures went
to ``runs/signoff.csv``.

::

   SIGNOFF OPEN attention_score (not signed off): 25 passed; open: slack, clocks, electrical
   fail setup/func/SS: -0.01382 ns, u_operand_input/data_q[88]$_DFF_P_/QN to u_dot_lane_1/slot0_low_nan$_DFF_P_/D; 7 of 18263 endpoints miss
   pass output_setup/func/SS: 0.099272 ns, u_broadcast_stage/data_q[147]$_DFF_P_/QN to bcast_out_data[147]
   fail hold/func/FF: -0.11176 ns, u_csr/scale_q[0]$_SDFFE_PP1P_/QN to u_operand_input/entry1_scale[0]$_DFF_P_/D; 55 of 18261 endpoints miss
   fail port_skew/func/SS/clk: 0.13433 ns (at most 0.0588), u_operand_input/entry1_data[234]$_DFF_P_/CLK at 0.6796, mean 0.5453; 14 of 1327 port registers over
   fail slew/func/TT: 68.152 ps (at most 60), u_dot_lane_1/slot1_high[254]$_DFF_P_/CLK; 4 of 8567 pins over
   fail slew/func/SS: 221 pins over; worst input948/A 0.4657 ns (at most 0.32), input467/A 0.4393 ns (at most 0.32)
   pass drop/VDD: 1.123 % (at most 2), 7.86 mV at u_score_buffer/u_bank_1/macro (284.558, 124.416)
   pass drop/VSS: 0.99114 % (at most 2), 6.94 mV at clkbuf_0_u_dot_lane_0/align_clk (88.128, 68.58)

The sign-off figures by class, against run r11, are listed below.

=================================  ========================  ========================
Class                              r11                       r13
=================================  ========================  ========================
Setup, SS                          -18.1 ps, 8 endpoints     -13.8 ps, 7 endpoints
Output setup, SS                   -27.6 ps, 5 endpoints     +99.3 ps
Hold, FF                           -77.5 ps, 52 endpoints    -111.8 ps, 55 endpoints
Hold, SS                           -21.3 ps                  -67.6 ps, 41 endpoints
Port registers from the mean, SS   92.1 ps, 143 over         134.3 ps, 14 over
Clock slew, TT                     66.1 ps on 3 pins         68.2 ps on 4 pins
Slew, SS                           998 pins, worst 632 ps    221 pins, worst 466 ps
Capacitance                        1 pin, 0.2 fF over        0 pins
IR drop, VDD / VSS                 1.88% / 0.87%             1.12% / 0.99%
Cells placed                       81,881                    82,873
=================================  ========================  ========================

The macro grid halo of commit 2cca8c2 took the VDD drop from 1.88% to
1.12%, and the worst VDD point moved from the rail below the key macros to
a score macro. The slew repair after global routing took the slew misses
from 998 to 221 pins. Output setup on the broadcast bus now passes.

Every hold miss, 55 endpoints at FF, runs from the register interface's
scale and length registers into the operand entry registers, a path from
``axi_clk`` to ``clk``. The session after global routing leaves
``axi_clk``'s paths out because both corners are loaded there, so their last
repair was on the tree step's estimate, and the entry registers' clock
came out later once routed. A session of the fast corner alone on this
run's global-route database (``flow/grt_hold.tcl``, build r14) found these
paths at -104.3 ps and met its 15 ps margin with 260 buffers.

The port register misses are the 14 operand entry registers behind the
long nets of the entry tree described above. The clock slew misses are four
lane 1 registers on one leaf, at 68.2 ps at TT.

Of the 221 slew misses at SS, 100 are the input buffers of the broadcast
bus. The placer pulled them to the bank in the middle, 126 um from their
pins on the west edge, so each port's driver drives that wire alone
(``input948``: 466 ps). Most of the rest are the bank's output inverters
and their first buffers toward the east edge, which the repair after global
routing sized on global-route wires and which came out slower once
extracted.

The seven setup misses, by 62 ps in all, run from the operand input's data
register to lane 1's NaN flags.

Own checks
==========

``scripts/own_checks.sh`` passed four of five on the final database: the
cell report (SLVT 413 of 82,873 cells, 8,449 of 8,566 flops behind a clock
gate), the four-state reset check, the scan flush through all 16 chains and
the floorplan check. The power ratios failed, with 18.3% at idle and 60.3%
at half load, against 14.1% and 58.3% in run r11.

``make power-report`` splits the top-level cells by the name that the flow
gave them. The repeaters of the repair after global routing (``wire``)
take 2.35 mW in all three workloads, since nearly all of them sit on the
broadcast bus, which runs at 50% valid in each. Of their 1,333 cells, 618
are BUFx12f and 459 BUFx16f.

::

   power (mW)                                 full_load   half_load        idle
   clock network                                  5.027       3.242       1.322
   broadcast stage                                0.706       0.713       0.707
   top level (ports, hold buffers)                3.594       3.440       3.255
   standard cells                                29.982      18.071       5.488
   top level by cell name
     input (887 cells)                            0.221       0.218       0.216
     place (1748 cells)                           0.758       0.718       0.665
     wire (1333 cells)                            2.360       2.363       2.347

The repair after global routing now uses BUFx6f and smaller, so that the
bus gets more, smaller repeaters. Moving the broadcast inputs' buffers to
their pins puts the 126 um wires behind them into the block's own power
as well, about 1.1 mW at 50% valid by estimate (512 wires of 21 fF, a
quarter of them switching each cycle), so the idle ratio is at risk from
both changes and has to be measured on the next run before either counts
as a fix.

Not checked
===========

- The tree changes on main after this run (split long nets, input buffers
  at their pins, the port pass's limit of four registers a net), the hold
  session after global routing and the smaller repeaters have not been
  through a routed run. The hold session ran once, on a copy of this run's
  global-route database.
- ``make handoff`` was not run on this database; the hand-off views and
  ``doc/integration.rst`` still come from run r11.
- No ECO stage was run.
