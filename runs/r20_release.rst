.. ----------------------------------------------------------------------------
.. r20_release.rst  Ninth full pass, the release run
.. ----------------------------------------------------------------------------

==========================================
Run r20: Release Run from a Clean Clone
==========================================

Run r20 is the whole flow and sign-off run of run r19 repeated from a clean
clone, with detailed routing capped and the nets of any violation left
rerouted. The clone was made at commit 8b15262 with an empty build folder,
and ``make cts NUM_CORES=10`` ran synthesis, the floorplan, global placement
and the tree step. The clone was then brought forward to commit d11f228,
whose changes touch only the route stage (``Makefile`` and
``flow/drt_fix.tcl``), and ``make final NUM_CORES=14`` and ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` followed. Each stage's digest covers
the content of its inputs, so the stages up to the tree step were kept and
the route stage ran in full. The flow and configuration are those of commit
1c22f74 apart from the route stage.

The run was made on a new machine, about 1.5 to 2 times slower per thread
than the one of run r19. Stage times are listed below.

============================  ============  ============
Stage                         r19           r20
============================  ============  ============
Synthesis                     113 s         188 s
Floorplan                     111 s         146 s
Global placement              320 s         591 s
Tree step with repairs        1,032 s       2,019 s
Global route and clock pass   not recorded  1,017 s
============================  ============  ============

Repeatability
=============

Run r20 repeated run r19 exactly up to detailed routing, with 10 threads to
the tree step and 14 after it. The global-route repair inserted 345 slew
buffers, 70 setup buffers and 1,033 hold buffers and left +19.1 ps of setup
slack at SS, the fast-corner session left +10.6 ps of hold, and global
routing ended with no overflow, as in run r19. The detailed router's
violation counts were also those of run r19, iteration by iteration.

::

   grt_repair: after
   worst slack max 19.1
   [INFO RSZ-0032] Inserted 1033 hold buffers.
   clock_balance: final      registers 8567, slow arrival 507.2 to 830.1 ps, 5% 515.8, median 539.9, 95% 612.3

Detailed routing
================

Cause of the slow convergence
-----------------------------

Once fewer violations remain than its threshold, the router alternates
iterations that reroute the whole guide region of each net in a violation
("guides tiles") with iterations on the violations' own tiles ("stubborn
tiles"). The guide iterations ran on one thread for 15 to 22 minutes each.
The 93 violations left after iteration 9 lay almost all in one area of
24 by 24 um, at x 80 to 100 um and y 50 to 70 um, which is the south end of
lane 0's macro channel and the south-west corner of key store 0's second
macro, whose read pins face the channel.

::

   iteration   0      1     2     3    4    5    6    7    8    9    10    11   12    13
   violations  29643  5528  3575  486  232  138  126  104  104  93   93    35   35    20
   minutes     18.6   22.7  13.7  6.7  4.1  3.2  2.4  4.1  3.5  3.5  22.2  3.7  15.4  9.2

   iteration   14    15    16   17   18   19   20   21   22   23   24   25
   violations  20    20    5    5    4    4    4    1    1    1    1    1
   minutes     12.7  12.8  6.4  5.1  1.5  0.6  0.7  4.2  0.4  0.9  0.4  2.6

The nets named most often are lane 0's product and alignment nets, the
broadcast output repeaters' nets in the channel (72 repeaters stand in that
area), key store 0's capture nets and two leaf nets of lane 0's product
clock. The south end of lane 0's channel (x 52.5 to 89.6 um, y 48 to 72 um)
holds 393 um2 of cells with 71 repeaters, and the same place in lane 1's
channel 394 um2 with 63 repeaters, yet lane 1 had no violation there. Why
lane 0 differs was not found.

Fix
---

Detailed routing now stops after iteration 25 (``DRT_END_ITERATION`` in
the ``Makefile``), and ``flow/drt_fix.tcl`` then takes the nets named in
each violation left, removes their wires and routes them again from the
global routes, for up to three rounds. The router routes nets that still
have wires as fixed in its first three iterations, so only these nets are
routed anew. On the kit's small example design, capped after one iteration
with 9 violations on 8 nets, one round ended with 0 violations.

Result
------

The router stopped after iteration 25 with one violation, 3 h 5 min after
it started (peak 35.8 GB), as run r19 had stood from iteration 21 on. The
violation is a metal spacing on M3 between ground and a broadcast output
repeater's net, 0.8 um south-west of key store 0's second macro.

::

   violation type: Metal Spacing
           srcs: net:VSS net:port_repeater_512_net
           bbox = (88.7970, 59.9230) - (88.8120, 59.9570) on Layer M3

``flow/drt_fix.tcl`` removed that net's wires and started the router again.
Its first iteration worked through the whole die, as the first iteration of
the full route had, and stood at 311 violations at 40% after 6 min 44 s.
At that rate the round would have taken about as long as the full route,
so it was stopped by hand, and the route stage passed the router's own
result, with its one violation, to the fill step, as its fallback
provides. On the small example design the same round had taken seconds,
and its first iteration had also found more violations (38) than it was
given (9).

Sign-off
========

The finish steps took 582 s, and the whole sign-off run took 40 minutes
with 8 jobs. It gave ``SIGNOFF FAIL`` with 23 checks passing. Clocks and
electrical, open since run r08, passed in every mode and corner, so their
rows in ``signoff/pending`` failed as stale and were removed after the run.
The shift-mode hold of ``axi_rst_n`` into its synchronizer, which missed by
67.7 ps in run r18, was met. Slack stayed open, and routing failed on the
router's one violation.

::

   fail setup/func/SS: -0.007628 ns (at least 0), u_key_store_0/capture[341]$_DFF_P_/QN to u_dot_lane_0/align_lower_votes[24]$_DFF_P_/D; 4 of 18263 endpoints miss, by 0.02136 ns in all
   fail hold/func/FF: -0.001802 ns (at least 0), u_operand_input/active_length_q[8]$_DFF_P_/QN to u_pattern_walker/lane1_tag[3]$_DFF_P_/D; 2 of 18261 endpoints miss, by 0.00205 ns in all
   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and port_repeater_512_net at 88.804 59.940 um
   pass port_skew/func/SS/clk: 0.044408 ns (at most 0.0588), u_prob_output/port_beat[74]$_DFF_P_/CLK at 0.4509, mean 0.4953; 0 of 1330 port registers over
   pass slew/func/SS: 0 pins over; worst port_repeater_154/A 0.3 ns (at most 0.32)
   SIGNOFF FAIL attention_score (not signed off): 23 passed; failed: routing, clocks, electrical; open: slack

.. image:: images/r20_final.png

The routed layout of run r20, colored by unit as in the README.

The sign-off figures of runs r18 and r20 are compared below, at SS unless
another corner is named.

================================  ======================  ======================
Figure                            r18                     r20
================================  ======================  ======================
Setup WNS, TNS                    -4.6 ps, -14.2 ps       -7.6 ps, -21.4 ps
Hold, mode func                   +3.8 ps at FF           -1.8 ps at FF
Hold, mode shift                  -67.7 ps                -1.8 ps at FF
Port registers beyond 58.8 ps     5, worst 118.2 ps       0, worst 44.4 ps
Port skew at TT, FF               81.4, 61.3 ps           32.9, 26.3 ps
Clock slew at TT                  46.1 ps                 57.8 ps
Pins over the slew limit          12, worst 360.0 ps      0, worst 300 ps
Router violations                 0                       1
IR drop, VDD and VSS              1.11%, 0.95%            1.11%, 0.93%
Placed cells                      84,509                  85,204
Wire length                       777,153 um              774,349 um
Idle, standard cells              6.107 mW (19.9%)        6.058 mW (19.7%)
Half load                         61.2%                   61.0%
================================  ======================  ======================

On the final database the project's own checks passed the cell check
(0.6% SLVT, 98.6% of flops behind a gate), the four-state reset check, the
scan flush through all 16 chains and the floorplan check, and failed the
power ratios. The idle figure splits as below (mW, typical corner).

::

   power (mW)                     full_load   half_load        idle
   broadcast stage                    0.706       0.712       0.706
   clock network                      5.330       3.420       1.341
   ungated flops                      0.141       0.131       0.120
   rest of the logic                 24.580      14.484       3.823
   leakage                            0.048       0.049       0.068
   standard cells                    30.805      18.796       6.058

The hand-off views were built from this run's final database by ``make
handoff-only check-views`` in the same build, while the sign-off run went
on, and their check passed.

What failed or went unchecked
=============================

- The route stage's reroute did not work at this size. The router's first
  iteration after the wires of one net were removed examined the whole die
  and found 311 violations by 40%, so one round would have cost about a
  full route. Its cause, whether the database's wires read back differ
  from the router's own, was not traced. After the run the reroute was
  made optional (``DRT_FIX=1``) and off by default, so a rebuild passes the
  router's result on as this run did.
- The violation's place, 0.8 um from key store 0's second macro at the
  south end of lane 0's channel, is where the router's slow convergence
  concentrated. The floorplan or the repeaters' places there were not
  changed.
- No ECO stage ran on the routed database, so the setup miss (4 endpoints,
  7.6 ps) and the hold miss (2 endpoints, 1.8 ps) were not repaired there.
  The worst setup path leaves key store 0's capture register through an
  INVx1 (``u_key_store_0/_0697_``) that drives 13.3 fF to five loads in
  lane 0 at 209 ps of slew and takes 109 ps, and its launch clock comes
  33 ps after the mean through two balancing buffers. The hold path runs
  from the operand input's ``active_length_q[8]`` to the pattern walker's
  ``lane1_tag[3]``, whose clock arrives about 80 ps later at FF behind a
  moved leaf gate that drives a 28 fF net. A larger inverter and one hold
  buffer would be the ECO's first changes. Both paths were read from the
  sign-off's reports only.
- The sign-off's lock check had nothing to compare in the clone and was
  not applicable there, as in run r19.
