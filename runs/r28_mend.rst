.. ----------------------------------------------------------------------------
.. r28_mend.rst  Run r28: four RTL defects mended, block laid out again
.. ----------------------------------------------------------------------------

======================================================
Run r28: Four RTL Defects Mended, Block Laid Out Again
======================================================

Release 1.1 (run r27) had four defects in its RTL, each now shown by a
testbench test that fails on the released RTL and passes on the mended one
(commit 11b7521 adds the tests, commit 9493a47 mends the RTL). The RTL
changes reach the score buffer, the normalize pass, the walker and the
broadcast stage, so the block was synthesized and laid out again from the
start, with ``make final NUM_CORES=12``: synthesis, floorplan, placement
and the tree step at commit 9493a47 (their stamps match the flow of commit
44c728a), and the route, ECO and final stages at commit 44c728a.

Defects and tests
=================

The table lists each defect, the test that shows it and the figure before
and after the mend, from the testbench on the RTL.

====================================  ==================================  =======================================  ==========================
Defect                                Test                                Released RTL                             Mended RTL
====================================  ==================================  =======================================  ==========================
broadcast beats lost in a core reset  ``test=reset_core``, 10-edge reset  10 beats lost                            every beat one cycle later
rows under the half rule              ``test=half_rule``                  966.9 and 969.6 scores per 1,000 cycles  1,000 and 1,000
latency bound after back-pressure     ``test=backpressure``, row of 224   94 cycles                                at most 32 (worst 30)
first row after a core reset          ``test=reset_core``, held row end   538 cycles                               at most 32
====================================  ==================================  =======================================  ==========================

The broadcast stage no longer takes the core reset, so its valid register
follows ``bcast_in_valid`` in every cycle. The score macros' upper halves
now hold rows: row ``r`` uses buffer ``r mod 4``, half ``(r / 2) mod 2`` of
bank ``r mod 2``, and its first index waits for the release of buffer
``r mod 4`` by pass ``r - 4`` and for the walker's estimate of pass
``r - 2`` to be within 14 cycles, because the macro has one port. The
walker keeps one pass estimate for each buffer, and its estimates hold in
every cycle after a pass stall or with a beat waiting in the output FIFO,
so they stay upper bounds after back-pressure. A row-end beat now waits
for its query in the first decision after a core reset as well.
Rows shorter than 8 indices still cost cycles, now through the query
registers (5.0 to 8.0 cycles a row for 1 to 7 indices, against 8.3 to
18.8 cycles a row for 1 to 16 indices before).

The change to the flow control was reviewed from the requirements and
the specification alone, which gave the cases FR-1 to FR-6 of the design
review. Two mutants of one draw of the mended RTL survived, and two more
tests kill them (commit 035d502). The two survivors of the current draw
are described in specification 9.1, one of them from the new proofs of
``make proof``.

Layout
======

Synthesis took 3 minutes, the floorplan 3, placement 9 and the tree step
32. After the tree step setup was met (worst 0.0 ps at SS on placement
wires) and hold had 25.2 ps at FF. The placed design's worst setup paths
before the tree step were the broadcast outputs (-100.1 ps, which the
port repeaters of the tree step mend) and the walker's issue-time adder
(-19.1 ps), which the repair after the tree step met.

::

   worst setup slack at slow: -100.1 ps, u_broadcast_stage/valid_q$_DFF_P_/QN to bcast_out_valid
   tns max -223.3

A first placement of the mend, before the stall reached the walker through
a register, had paths of -58.5 ps from the normalize pass's slot register
across the block to the walker's new pass flags, with 250 ps of wire
between three buffers. The stall is now registered in the walker, and the
walker treats a cycle after a stall cycle as one whose estimates may be a
cycle short (specification 3.4). That first run was stopped in the tree
step.

Broadcast bank hold
-------------------

The first route of the mended design stopped in the hold repair after
global routing, which was adding about two buffers to each of the 512
broadcast inputs (1,056 buffers at iteration 530). They would toggle with
the bus in every workload, about 0.5 mW, enough to take idle above 15%.
On that database the bank's registers were clocked 22 ps after the mean
port reference at SS, not before it:

::

   Startpoint: bcast_in_data[0] (input port clocked by clk)   Corner: fast
    269.9  269.9   clock network delay (propagated)
    279.8  279.8   clock network delay (propagated)      (capture)
          -12.8   slack (VIOLATED)

The bank's branch is aimed 115 ps before the median register arrival,
while its ports time from the mean, and in this run the median came about
112 ps after the mean. The route stage now measures the bank's worst input
and output hold slack and takes delay cells off its branch while the
inputs are more than 28 ps below the outputs, after the balancing and
again on the last full route, where the incremental routes' 36.0 ps had
become -19.9 ps (commits 20570bf and 44c728a):

::

   grt_clock: bank hold -19.9 ps at the inputs, 108.5 ps at the outputs, 3 delay cells
   grt_clock: bank hold 3.2 ps at the inputs, 92.3 ps at the outputs, 2 delay cells
   grt_clock: bank hold 20.4 ps at the inputs, 76.9 ps at the outputs, 1 delay cells
   grt_clock: bank hold 39.1 ps at the inputs, 60.4 ps at the outputs, 0 delay cells

Hold repair after global routing then added 745 buffers with both corners
loaded, none on a broadcast input, 131 in the fast corner's session and
none in mode ``shift``. Global routing had no overflow, and setup stood at
+25.2 ps after its repair.

Detailed routing and ECO
========================

The detailed router ran at 12 threads for 2 h 05 min (run r27: 1 h 11
min). Its fifth and sixth iterations each took about 24 minutes on one
thread, on one tile, and the sixth left no violation, so no net was
rerouted and no grid shape removed.

::

   [INFO DRT-0199]   Number of violations = 26124.
   [INFO DRT-0199]   Number of violations = 4108.
   [INFO DRT-0199]   Number of violations = 2620.
   [INFO DRT-0199]   Number of violations = 179.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco_vias: 0 grid shapes removed, 0 violations left

On the extracted routes the ECO stage started from -41.4 ps of setup at SS
and +0.3 ps of hold at FF, and its threshold-voltage swaps ended at
+12.7 ps and +3.2 ps. The slew swap took two SRAM write-data pins of lane
1's key store down, but two stayed above the 220 ps it aims for:

::

   eco_vt: slew  u_key_store_1/place15859   BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL   u_key_store_1/u_half_0/macro/wd_in[249]  239.7 ->  231.7 ps
   eco_vt: slew: u_key_store_1/u_half_1/macro/wd_in[249] still at 243.6 ps, aim 220.0 ps
   eco_vt: after, parasitics read again: setup 12.7 ps at slow, hold 3.2 ps at fast, 29.7 ps at slow

Sign-off
========

The sign-off run with ``--record`` (``-j 11``, 29 minutes, the own checks
beside it) failed on two items of ``clocks``, now in the pending list:

::

   FAIL  clocks       8 of 13 items passed, 1746 s
         fail port_skew/func/SS/clk: 0.094075 ns (at most 0.0588), u_score_scale/reset_q$_DFF_P_/CLK at 0.4128, mean 0.5068; 1 of 813 port registers over
         fail slew/func/TT: 87.794 ps (at most 60), u_dot_lane_1/slot1_high[237]$_DFF_P_/CLK; 5 of 8737 pins over
   SIGNOFF FAIL attention_score (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The early port register is the scale stage's registered reset, which the
route stage already saw 110 ps before the mean on global routes; its port
pass moves only late registers. The worst clock pin sits on a leaf of
lane 1's key capture, which the ECO stage had swapped to SLVT (94.1 ps at
SS), and the other four on a leaf of lane 0's align registers (63.0 to
66.7 ps at TT). Neither was mended here. The ECO that followed is run
r29 (``r29_clock_eco.rst``).

================================================  ===========  ===========
Item                                              Run r27      Run r28
================================================  ===========  ===========
setup at SS                                       +13.2 ps     +9.2 ps
hold at FF                                        +3.3 ps      +3.2 ps
hold at TT                                        +10.2 ps     +16.9 ps
hold at SS                                        +15.5 ps     +29.7 ps
port registers from the mean, worst at SS         35.7 ps      94.1 ps
worst register clock pin slew at TT               43.1 ps      87.8 ps
worst data pin slew at SS                         309.0 ps     298.7 ps
static IR drop, VDD                               1.11%        1.10%
standard cells                                    80,781       81,361
================================================  ===========  ===========

Power
=====

The own checks on the final netlist with its parasitics gave, in mW at
the typical corner:

::

   power (mW)                     full_load   half_load        idle
   clock network                      4.611       2.798       0.876
   broadcast stage                    0.542       0.547       0.543
   standard cells                    28.666      16.704       4.077
   idle         / full_load    14.2%   limit  15.0%   pass
   half_load    / full_load    58.3%   limit  60.0%   pass

The tree step's placement had given 12.6% and 57.4% (run r27: 12.4% at
the same step). Both ratios are met, about as in run r27 (14.3% and
58.4%).

Not done or unchecked
=====================

- Sign-off fails on the two clock items above. They stand in the pending
  list with their figures and wait for an ECO on the routed database.
- The hand-off views were rebuilt from run r28 (``make handoff``, 10
  minutes) and ``check_views`` passes. ``--release`` and ``make
  handoff-figures`` were not run on run r28, so the integration notes
  still give run r27's clock and interface figures.
- Review cases PR-10, PR-12 and PR-14 stay open. In this run the branch
  pass of the route stage took two nets.
