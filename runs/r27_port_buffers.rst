.. ----------------------------------------------------------------------------
.. r27_port_buffers.rst  Run r27: port buffers kept, slow edges mended
.. ----------------------------------------------------------------------------

=============================================
Run r27: Port Buffers Kept, Slow Edges Mended
=============================================

Run r26 (record ``r26_power.rst``) met both power ratios with idle at
13.8% and half load at 58.2%, and failed sign-off on three items: the 512
broadcast data inputs had no input buffer, one data pin saw 324 ps at SS
and one register clock pin 70 ps at TT. Run r27 fixes all three and is
signed off. It starts from run r26's placed database, whose stamp matches
the current flow. The tree step ran at commit 444d3ec, the route stage
at commit 781db7a and the ECO and final stages at commit 52f12da, each
with ``make final NUM_CORES=14``. A first route of the same tree step,
without the two slew fixes, was stopped in the repair after global
routing.

Changes
=======

Input buffers
-------------

Step 1 of specification 7.4 no longer removes the input buffer of an input
that drives only register data pins beside its port. Sign-off wants a
buffer or pad at every switching port, and run r26's trial of buffers
added after routing left 1,024 router violations at the west edge, so the
buffers stay from synthesis on, as in run r25 (commit 444d3ec).

Long branches on slow leaves
----------------------------

Run r26's clock pin at 70.1 ps at TT (76.6 ps at SS) is the register
``u_pattern_walker/lane0_tag[2]``, 29 um from its leaf buffer, a BUFx12f.
The same leaf net also ran 41 um the other way to ``clkleaf_far_73``, the
buffer that the tree step had put beside three far registers of the same
gate, and that buffer's input saw 154 ps. The global routes of run r26
already gave the register 76.7 ps, so the edge is set by the branch's
load on the leaf net, not by the detailed route. A trial on run r26's
global-route database gave the branch a BUFx12f of its own beside the
leaf buffer:

=====================================  ===========  ===========
Pin on run r26's global routes (SS)    Before       After
=====================================  ===========  ===========
``lane0_tag[2]`` clock pin slew        76.7 ps      19.5 ps
``clkleaf_far_73/A`` slew              154.0 ps     18.4 ps
``lane0_tag[2]`` clock arrival         659.6 ps     641.1 ps
three far registers' clock arrival     740.3 ps     690.6 ps
=====================================  ===========  ===========

Step 7 now does the same on every clock net driven by a tree buffer on
which a register or gate clock pin sees 58 ps or more at SS, before the
upsizing and the balancing rounds, which then see the new arrivals
(``flow/grt_clock.tcl``, commit 781db7a). A swap of the leaf itself to
SLVT took the pin only from 76.6 to 73.7 ps on run r26's extraction, and
stands in the ECO stage as a last step for a register pin still above
62 ps at SS.

Slow data pin
-------------

Run r26's data pin at 324.2 ps is the input of ``u_key_store_1/place14456``,
at the end of a net from ``place14457`` (LVT BUFx5 at x = 86 um) to that
buffer at x = 176 um and four lane 1 query registers at x = 162 um, about
135 um of wire. Global routes gave the pin 221 ps, inside the 30% margin
of the repair after global routing, and the extracted routes 324 ps. On
run r26's extraction an SLVT BUFx5 took the pin to 314.1 ps and a BUFx6f
to 313.9 ps. The ECO stage now swaps the driver of each data pin within
3% of its limit to the next faster threshold voltage, one step at a time,
while the pin gains and the timing guards hold (``flow/eco_vt.tcl``),
which needs no new route.

Last hold miss
--------------

The first ECO stage of run r27 left one hold miss that sign-off also
found, the scan input of ``u_dot_lane_0/product_values[330]`` from
``u_operand_input/active_length_q[5]`` at -0.7 ps at FF, in both modes.
The capture clock reached the register 95 ps after the launch clock,
62 ps of it in the halfway buffer ``clksplit_80`` above the capture leaf.
Its launch leaf was already RVT, its capture leaf SLVT and its four hold
buffers RVT, so the swaps had nothing left. They now try the three clock
buffers nearest each register below its gate as well, and the rerun of
the ECO stage took the path to +5.7 ps with two more swaps
(``clkbuf_0_u_operand_input/active_clk`` to RVT, ``clksplit_80`` to SLVT),
under the same guards (commit 52f12da).

::

   eco_vt: min   clkbuf_0_u_operand_input\/active_clk     BUFx8_ASAP7_75t_L            -> BUFx8_ASAP7_75t_R            u_dot_lane_0/product_values[330]$_DFF_P_/SI   -2.0 ->    1.6 ps
   eco_vt: min   clksplit_80                              BUFx12f_ASAP7_75t_L          -> BUFx12f_ASAP7_75t_SL         u_dot_lane_0/product_values[330]$_DFF_P_/SI    3.0 ->    5.7 ps
   eco_vt: after: setup 13.2 ps at slow, hold 3.3 ps at fast

Global route and routing
========================

The tree step (hold repair in the fast corner's session: 2,217 cells)
gave idle at 12.4% and half load at 57.5% of full load on placement
wires, against 11.9% and 57.2% for run r26 at the same step. The 0.5
points at idle are the broadcast inputs' buffers. On global routes the
branch pass took three nets, all below unit gates (the pattern walker's
two lane gates and lane 0's align gate), the upsizing eight buffers, and
the two balancing rounds added 59 cells and removed 3. Global routing had
no overflow.

::

   grt_clock: clkbranch_100001 takes 1 branches of clknet_1_0__leaf_u_pattern_walker\/lane1_clk
   grt_clock: clkbranch_100002 takes 1 branches of clknet_1_0__leaf_u_pattern_walker\/lane0_clk
   grt_clock: clkbranch_100003 takes 1 branches of clknet_2_3_0_u_dot_lane_0\/align_clk
   clock_balance: final      registers 8567, slow arrival 446.7 to 694.5 ps, 5% 450.6, median 579.5, 95% 639.7
   grt_repair: after
   worst slack max 24.8

The latest register arrival at SS fell from 739.5 ps in run r26 to
694.5 ps. Setup repair started at -136.8 ps and ended at +24.8 ps, and
hold repair inserted 1,743 cells with both corners loaded, 8 in the fast
corner's session and 118 in mode ``shift``. The detailed router took
1 h 11 min (run r26: 1 h 51 min) and ended with no violation, so no grid
shape was removed.

Sign-off
========

Sign-off with ``--record`` passed, and so did a run with ``--release``
alone after the pending list was emptied (``-j 12``, 13 minutes each):

::

   PASS  electrical   15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       14 of 14 items passed
   SIGNOFF PASS attention_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attention_score: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The table compares the items that failed in run r26.

================================================  ===========  ===========
Item                                              Run r26      Run r27
================================================  ===========  ===========
switching ports with no buffer or pad             512          0
worst data pin slew at SS (limit 320 ps)          324.2 ps     309.0 ps
worst register clock pin slew at TT (limit 60)    70.1 ps      43.1 ps
setup at SS                                       +13.5 ps     +13.2 ps
hold at FF                                        +3.5 ps      +3.3 ps
port registers from the mean, SS / TT / FF        38.9 / 33.0  35.7 / 30.1
                                                  / 32.7 ps    / 33.5 ps
================================================  ===========  ===========

The worst data pin is now ``port_repeater_98/A``, whose driver the slew
swap made SLVT (315.0 to 309.0 ps on the ECO stage's extraction). The
swap also took an SRAM write-data pin from 221.5 to 210.1 ps, inside the
view's 227 ps.

Power
=====

The project's power report on the final netlist with its SPEF gave, in mW
at the typical corner:

::

   power (mW)                     full_load   half_load        idle
   clock network                      4.772       2.934       0.906
   broadcast stage                    0.544       0.548       0.544
   standard cells                    28.775      16.813       4.105
   idle         / full_load    14.3% of standard cells   limit  15.0%   pass
   half_load    / full_load    58.4% of standard cells   limit  60.0%   pass

=============================================  ===========  ===========
Group at idle                                  Run r26      Run r27
=============================================  ===========  ===========
standard cells                                 3.947        4.105
clock network                                  0.918        0.906
  tree above the gates                         0.715        0.702
hold cells                                     0.013        0.013
  hold cell count                              3,842        3,367
input buffers                                  0.003        0.158
  input buffer count                           183          887
broadcast output repeaters                     1.175        1.195
broadcast registers                            0.543        0.544
=============================================  ===========  ===========

Idle is 14.3%, as estimated before routing from run r26's figures and the
tree step, inside the specification's 15% and above the 14% aimed for.
The input buffers that sign-off requires account for 0.16 mW, about 0.5
points.

A tree step that splits clock nets above the gates only beyond 80 um
(against 50 um) was tried on run r27's placement in a build folder of its
own: 39 nets split against 53, median 463.2 ps against 532.0 ps, clock
network at idle 0.758 mW against 0.800 mW on placement wires, idle 12.3%
against 12.4%. The gain of about 0.1 point was too small for a second
route and was not kept.

Not done or unchecked
=====================

- The idle ratio misses the 14% aimed for by 0.3 points. The clock network
  above the gates takes 0.70 mW against 0.6 mW aimed for.
- Review cases PR-10, PR-12 and PR-14 are open for the next route. Run
  r27's log shows none of their cases.
- Run r27 was not rebuilt whole from a clean build folder. Its stages'
  stamps match the flow at commit 52f12da, and run r26 showed that a whole
  rebuild at 14 threads repeats the stages it shares.
- The hand-off views were rebuilt from run r27 and pass ``make
  check-views``.
