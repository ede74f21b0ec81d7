.. ----------------------------------------------------------------------------
.. r30_clock_tree.rst  Run r30: clock pin repairs, leaf moves and free tracks
.. ----------------------------------------------------------------------------

=============================================================
Run r30: Clock Pin Repairs with Leaf Moves and Free M2 Tracks
=============================================================

Run r30 is the second ECO of run r28's routed database for its two
sign-off misses of ``clocks`` (``u_score_scale/reset_q`` 94.1 ps before
the mean at SS, five register clock pins up to 87.8 ps at TT). It ran in
a copy of run r28's build at 12 threads with ``make final ECO_TREE=1``,
with ``flow/eco_tree.tcl`` changed between trials as below. The chain of
three RVT BUFx4 at ``reset_q``'s clock pin is the one of run r29.

Cause and fix
=============

Run r29's second leaf buffer for lane 0's align registers stood under M2
wires of ``u_dot_lane_0/product_exponents[227]`` and ``[229]``. The router
holds every net without guides fixed, so those wires could not move and
two shorts stayed at the buffer's pins. A check written for this run
finds, for each signal pin of a cell, whether an M2 track over it is free
of other nets' wires. At run r29's place it names both nets:

::

   at 63770 51570 R0: u_key_store_0/_0164_ u_dot_lane_0/product_exponents[227] u_dot_lane_0/product_exponents[229] ...

The step now places each new cell on the free sites within 4 um of its
aim where every pin keeps such a track. A slow register first joins a
nearby leaf of its own clock gate (within 12 um, clocked from 75 ps
before to 25 ps after it, with its own slacks covering the shift), which
adds no cell. The bound is 66 ps at SS, because run r28's pins read 4.6
to 6.2 ps lower at TT after the ECO's threshold-voltage swaps.

::

   eco_tree: u_score_scale/reset_q$_DFF_P_ -102.1 ps from the mean, hold 186.6 ps at D, 3 delay buffers
   eco_tree: u_dot_lane_1/slot1_high\[237\]$_DFF_P_ 94.1 ps at SS joins clknet_leaf_3_u_dot_lane_1\/half_slot_clk\[3\], 5.2 um from its buffer, edge -70.2 ps
   eco_tree: u_dot_lane_0/align_lower_votes\[44\]$_DFF_P_ 71.3 ps at SS joins clknet_2_2__leaf_u_dot_lane_0\/align_clk, 7.5 um from its buffer, edge -12.7 ps
   eco_tree: clknet_2_1__leaf_u_dot_lane_0\/align_clk: 3 registers up to 70.3 ps moved to clkleaf_eco_4 BUFx12f_ASAP7_75t_L at 64.6 59.9 um
   eco_tree: clkleaf_eco_4 placed at 62.75 60.21 um

Trials
======

Each trial started from run r28's routed database. The router made two
passes over the whole die, about 20 minutes each, with a peak of 36 GB.
The table lists each trial and its result.

=====  ================================================  ======================================================
Trial  Change                                            Result
=====  ================================================  ======================================================
1      leaf moves, bound 58 ps, guard of 15 ps           one register moved, 12 left for lane 0's second
                                                         buffer at run r29's place; stopped before the route
2      guard of 5 ps, nets whose guides cross a new      1,056 and 617 violations, 12 on changed nets
       cell routed again (69 nets)                       (6 shorts), stage failed
3      bound 66 ps, new cells on free M2 tracks, no      621 and 605 violations, none a short or on a changed
       other net routed again                            net; ``clknet_0_u_dot_lane_0/align_clk`` left
                                                         unrouted, stage failed
4      as 3, that net routed again too                   626 and 607 violations, two M4 spacings of that net
                                                         with untouched nets, stage failed
5      as 3, the LVT swap of the cell above lane 0's     630 and 614 violations, none a short or on a changed
       align leaf dropped                                net; every net routed, stage passed
=====  ================================================  ======================================================

In trial 2 the guides, 0.57 um cells, took 70 nets, of which 11 had an M2
wire over a new cell, and the shorts stayed on those nets away from the
new cells (review case PR-25). The 605 violations left in trial 3 are all
metal spacings on wires read back from run r28's database, as in run
r29, where the sign-off's router check of run r28 found none.

The unrouted net of trial 3 feeds the RVT delay cell above lane 0's align
leaf, which the step swapped to LVT to make up for the second buffer's
load. A copy of the step with one router pass and ``design_is_routed
-verbose`` named it:

::

   [WARNING ODB-0232] Net clknet_0_u_dot_lane_0\/align_clk is not routed.

Routed again in trial 4, that net kept two M4 spacing violations beside
its driver:

::

   violation type: Metal Spacing
           srcs: net:clknet_0_u_dot_lane_0\/align_clk net:net21378
           bbox = (93.9220, 59.1120) - (94.0250, 59.1360) on Layer M4

The swap was therefore dropped. The second buffer takes three registers,
not the 14 of run r29, so its load on the delay cell is smaller.

Result
======

Trial 5 is the flow of commit ef23f1d. Its ECO stage took 71 minutes
(41 of them in the router) and the final stage 9. The threshold-voltage
pass after the step ended as in run r28:

::

   eco_tree: 614 router violations reported, 0 shorts or on changed nets or new cells
   eco_vt: after, parasitics read again: setup 12.3 ps at slow, hold 3.2 ps at fast, 29.7 ps at slow

The sign-off run with ``--record`` (``-j 11``, 33 minutes, the own checks
beside it) passed both clock items and failed only on the two pending
rows, under which nothing failed any more. With the rows removed, a second
run at ``-j 12`` gave:

::

   PASS  clocks       13 of 13 items passed, 2012 s
   PASS  routing      6 of 6 items passed, 1260 s
   SIGNOFF PASS attention_score: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 614 violations that the router reported on read-back wires are not
seen by the sign-off's router check, DRC or LVS. Each of them is a metal
spacing on M1 or M2 that involves one of the 183 clock nets to which the
tree builder gave its non-default rule (twice the kit's width and
spacing, 36 nm apart on M1 to M3), 353 of them against a supply rail. The
sign-off's router check holds those nets to the LEF's spacing, not to the
rule's:

::

   PASS  routing      6 of 6 items passed, 1185 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The markers were read from the stage's report and the database's rules.
Why the route stage of run r28 reported none on the same wires was not
found by a run.

The table compares run r30 with run r28.

==========================================  ===========  ===========
Item                                        Run r28      Run r30
==========================================  ===========  ===========
setup at SS                                 +9.2 ps      +8.7 ps
hold at FF                                  +3.2 ps      +3.2 ps
hold at TT                                  +16.9 ps     +16.9 ps
hold at SS                                  +29.7 ps     +29.7 ps
port registers over 58.8 ps from the mean   1 of 813     none
worst register clock pin slew at TT         87.8 ps      59.0 ps
static IR drop, VDD                         1.10%        1.10%
standard cells                              81,361       81,365
idle / full load                            14.2%        14.2%
half load / full load                       58.3%        58.3%
==========================================  ===========  ===========

The own checks passed on run r30's final database (cells, four-state
reset, scan flush of all 16 chains, both power ratios, floorplan), and
``make handoff`` rebuilt the views from it with ``check_views: PASS``. The
worst clock pin reads 59.0 ps at TT, 1 ps inside the limit. It is the
clock pin of ``u_dot_lane_1/slot0_high[218]``, which the step leaves below
its bound (65.2 ps at SS before the ECO):

::

   slew/func/TT  59.045 ps (at most 60), u_dot_lane_1/slot0_high[218]$_DFF_P_/CLK; 0 of 8737 pins over

A sign-off run with ``--release`` alone (``-j 12``, 36 minutes) on the
same database and pending list then passed as release 1.2:

::

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS attention_score: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make power-report`` on the final database gave the same ratios and
renewed the drop and power tables of the integration notes (sections 8.2
and 8.3).

Not done or unchecked
=====================

- The DRT-1231 of a third router pass was not traced, and no router run
  tested the cause of the read-back violations given above.
- The free-track check models a pin's access as one free M2 track over it
  and was compared with the router only at run r29's place.
