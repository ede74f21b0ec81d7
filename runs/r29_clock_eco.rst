.. ----------------------------------------------------------------------------
.. r29_clock_eco.rst  Run r29: clock repairs on run r28's routed database
.. ----------------------------------------------------------------------------

===================================================
Run r29: Clock Repairs on Run r28's Routed Database
===================================================

Run r28 failed sign-off on two items of ``clocks``. The scale stage's
registered reset (``u_score_scale/reset_q``), a port register on a free
leaf of its own, stood 94.1 ps before the mean clock arrival at SS
against 58.8 ps, and five register clock pins saw up to 87.8 ps at TT
against 60 ps. Run r29 is an ECO of run r28's routed database in a copy
of its build, at 12 threads, with the ECO stage of commit 15d5b83
(``flow/eco_tree.tcl``, specification 7.4 step 9). No trial reached the
end of the step, so run r28 stays the last routed database, and
``signoff/pending`` keeps run r28's figures.

Diagnosis
=========

The slow pins sit on two kinds of leaf, read on run r28's final
database with its SPEF:

::

   SLEW u_dot_lane_1/slot1_high[237]       87.8  driver clkbuf_leaf_2_u_dot_lane_1/half_slot_clk[3] BUFx12f_SL  dist 38.9 um  fanout 3
   SLEW u_dot_lane_0/align_lower_votes[44] 66.7  driver clkbuf_2_1__f_u_dot_lane_0/align_clk          BUFx12f_SL  dist 21.7 um  fanout 19

The lane 1 leaf drives one register 39 um away, and the lane 0 align leaf
19 registers spread up to 27 um from it (63.0 to 66.7 ps at TT on four
of them). Both leaves were already SLVT. The early register has 186.6 ps
of hold slack at its data pin at FF and 322 ps at SS, so a delay of about
100 ps at its clock pin is safe.

The step inserts three RVT BUFx4 at ``reset_q``'s clock pin, which moves it
from -102.1 ps to about +3 ps of the session's mean at SS, and gives the
slow registers of each leaf a second leaf buffer of the same master at
their mean place. The cell above the lane 0 leaf, an RVT delay cell, takes
LVT to make up for the second leaf's load.

::

   eco_tree: u_score_scale/reset_q$_DFF_P_ -102.1 ps from the mean, hold 186.6 ps at D, 3 delay buffers
   eco_tree: clkbal_leaf_100010 BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
   eco_tree: clknet_2_1__leaf_u_dot_lane_0\/align_clk: 14 registers up to 71.3 ps moved to clkleaf_eco_4 BUFx12f_ASAP7_75t_L at 63.8 51.6 um
   eco_tree: clknet_leaf_2_u_dot_lane_1\/half_slot_clk\[1\]: 1 registers up to 65.2 ps moved to clkleaf_eco_5 BUFx12f_ASAP7_75t_L at 176.0 107.2 um
   eco_tree: clknet_leaf_2_u_dot_lane_1\/half_slot_clk\[3\]: 1 registers up to 94.1 ps moved to clkleaf_eco_6 BUFx12f_ASAP7_75t_L at 176.3 103.4 um
   eco_tree: 6 cells added, 13 nets to route again

An independent review of the step (cases PR-19 to PR-24 of the design
review) found that it routed in every ECO stage, that the router's
violations went unchecked and that the lane 0 leaf's second buffer loaded
a delay cell. The stage now fails on a violation on a changed net, and the
delay cell takes LVT.

Route trials
============

The router reads the routed database back, and every trial started from
the same state. The table lists each trial, with the time of the ECO
stage from its start.

=====  ===============================  ======================================================  ==========
Trial  Guides and passes                Result                                                  Time
=====  ===============================  ======================================================  ==========
1      every net, up to 64 passes       416 violations at 70% of the first pass, stopped        23 min
2      every net, DRT-1231 repeat       681 and 610 after two passes, DRT-1231 in the third     60 min
3      13 changed nets, 25 passes       573 at 80% of the first pass, stopped                   28 min
4      13 changed nets, two passes      675 and 608, three shorts on changed nets, stage fails  48 min
5      13 changed nets, three passes    675 and 608, DRT-1231 in the third pass                 47 min
=====  ===============================  ======================================================  ==========

The router took every net with guides as its own, so trials 1 and 2
routed the whole die again. With guides on the 13 changed nets alone it
read 219 guides and still worked through the whole die in each pass, at
about 20 minutes a pass. Almost all of the violations it reports are on
wires it read back: 605 metal spacings on M1 and M2, 350 of them with a
supply net, most beside clock nets, where the sign-off's DRC of run r28
found none.

::

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_pattern_walker\/step1_clk
           bbox = (8.2750, 39.6540) - (8.3120, 39.6810) on Layer M2

The chain and the two lane 1 leaves routed with no violation. Lane 0's
second leaf left three shorts with wires of two untouched nets, two on
M2 at its own pins, where wires ran over the filler that it replaced, and
one on M6 on its input branch:

::

   violation type: Short
           srcs: net:u_dot_lane_0/product_exponents\[227\] net:clkleaf_eco_4_net
           bbox = (64.2460, 51.6060) - (64.2830, 51.6240) on Layer M2

The third pass, which should clear them, stopped twice on the same two
pins of cells that no trial touched:

::

   [ERROR DRT-1231] Pin u_normalize_pass/u_reciprocal/residual_base\[2\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_row_normalizer/term_exp\[10\]$_DFF_P_/SI does not have access point

Figures
=======

No trial wrote a database, so nothing was timed or signed off. The table
gives run r28's figures and the planned changes.

==========================================  ===========  =====================================
Item                                        Run r28      Run r29
==========================================  ===========  =====================================
port registers from the mean, worst at SS   94.1 ps      about 11 ps planned (not routed)
worst register clock pin slew at TT         87.8 ps      not measured (not routed)
router violations on changed nets           none         3 shorts after two passes
==========================================  ===========  =====================================

Not done or unchecked
=====================

- The step is off by default (``ECO_TREE=1`` runs it), so ``make final``
  builds run r28's database as before. At commit a0af399 ``make final
  NUM_CORES=8`` on a copy of run r28's build redid the ECO stage (13
  minutes) and the final stage (9 minutes), and the ECO stage ended at
  the figures of run r28 (setup 12.7 ps at slow, hold 3.2 ps at fast,
  15 clock cells swapped). Sign-off, the own checks and the
  hand-off views were not run again, and the two clock items stay in the
  pending list with run r28's figures.
- Two ways are left untried: clearing the wires of the two cells that
  lose their access points, with their nets' guides kept, before the
  route, and placing lane 0's second leaf away from existing M2 wires;
  or making the repairs before the route stage's own detailed route,
  which costs a new route of the block (2 h 05 min in run r28).
- The cause of the read-back violations and of DRT-1231 on cells that did
  not move was not traced.
