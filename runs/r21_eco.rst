.. ----------------------------------------------------------------------------
.. r21_eco.rst  ECO stage on the routed database of run r20
.. ----------------------------------------------------------------------------

=============================================
Run r21: ECO on the Routed Database of Run r20
=============================================

Run r21 is run r20's build taken on through the new ECO stage, the finish
steps and the whole sign-off run. The clone of run r20 was brought forward
to commit 29aae23, whose changes after run r20 touch only the ECO stage
(``Makefile``, ``flow/eco_vias.tcl`` and ``flow/eco_vt.tcl``), the
documents and ``signoff/pending``. ``make final NUM_CORES=14`` kept every
stage up to routing by its digest and ran the ECO stage and the finish
steps. ``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` followed, then
``make handoff-only check-views``, ``make handoff-figures`` and ``make
power-report`` in the same build. Synthesis to the tree step therefore ran
at commit 8b15262 and routing at d11f228, as recorded for run r20, and the
flow of every stage is that of commit 29aae23.

Cause
=====

Run r20 missed three items on its routed database, each on a handful of
objects.

- Routing. The one violation left by the router is a 15 nm gap on M3
  between the signal wire of ``port_repeater_512_net`` and the M3 pad of a
  VSS via stack from the M2 rail at y = 59.94 um to the M5 strap at
  x = 88.75 um. The grid's pad runs from x = 88.707 to 88.797 um and the
  wire starts at 88.812 um, 0.8 um south-west of key store 0's second
  macro, where the router had fought the last violations from iteration 9
  on.
- Setup at SS, -7.6 ps on 4 endpoints, from the key stores' capture
  registers to the lanes' alignment votes. The worst path's INVx1
  (``u_key_store_0/_0697_``, RVT) drives 13.3 fF at 209 ps of slew.
- Hold at FF, -1.8 ps and -0.2 ps. The first path, from the operand
  input's ``active_length_q[8]`` to the pattern walker's ``lane1_tag[3]``,
  holds one LVT buffer. The second is a scan stitch from lane 1's
  ``slot1_high[109]`` to key store 1's ``capture[37]``, through six RVT
  hold buffers, whose every cell is already of the slowest voltage that the
  flow loads.

A detailed route of the whole die costs about three hours here, and the
reroute of one net in run r20 walked the whole die again, so the fixes had
to leave the routing as it is.

Fix
===

The ECO stage of ``make final`` now works on the router's result in two
steps, neither of which routes.

``flow/eco_vias.tcl`` reads the router's report, and for each violation
between a signal wire and a supply net removes that net's via stack from
the M2 rail to the M5 strap at the violation, vias and fill shapes alike.
The rail is then fed through its stacks on the M5 straps 5.4 um on either
side. Any other violation is left in the stage's report.

::

   eco_vias: removed VSS M2-M3 at 88.752 59.940 um
   eco_vias: removed VSS M3-M4 at 88.752 59.940 um
   eco_vias: removed VSS fill M3 at 88.752 59.940 um
   eco_vias: removed VSS M4-M5 at 88.752 59.940 um
   eco_vias: 4 grid shapes removed, 0 violations left

``flow/eco_vt.tcl`` then loads both corners on the flow's own extraction
and swaps threshold voltage in place, which the kit draws with the same
outline and pins. Paths of ``clk`` within 5 ps of a setup miss at SS take
the next faster voltage, the slowest stage first, and paths within 3 ps of
a hold miss at FF the next slower one. Where no data cell of a hold path
can be slower, the capture register in either voltage and the clock leaf
buffers of both registers are tried. A swap stands only when its endpoint
gains and the worst slack of the other checks stays at or above the lower
of its value before and its margin. Paths of ``axi_clk`` are left out,
because with both corners loaded that clock takes the slow corner's
latency at the fast corner too. The stage's figures before its swaps
matched run r20's sign-off exactly.

::

   before: setup -7.6 ps at slow, hold -1.8 ps at fast, 20.6 ps at slow
   max   u_key_store_0/_0697_   INVx1_ASAP7_75t_R  -> INVx1_ASAP7_75t_L   align_lower_votes[24]  -7.6 ->  1.8 ps
   max   .../_1244_             OR5x1_ASAP7_75t_L  -> OR5x1_ASAP7_75t_SL  align_lower_votes[24]   1.8 -> 17.2 ps
   min   place13446             BUFx2_ASAP7_75t_L  -> BUFx2_ASAP7_75t_R   lane1_tag[3]           -1.8 ->  1.6 ps
   min   u_key_store_1/capture[37]  SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L  capture[37]/SI    -0.2 ->  1.4 ps
   min   clkbuf_leaf_41_u_dot_lane_1/half_slot_clk[3]  BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R  1.4 -> 6.0 ps
   after: setup 6.3 ps at slow, hold 3.0 ps at fast

Ten cells changed for setup (three to SLVT) and seven for hold, among them
three clock buffers that became RVT. The ECO stage took 411 s and the
finish steps 438 s.

The first trials of the voltage swaps found two faults, both fixed before
this run. The database keeps a register's bus brackets escaped, so a
lookup by the timer's name missed every such register and leaf buffer
(fixed by taking the timer's own instance). And a session with both
corners loaded would have judged ``axi_clk``'s paths on mixed latencies.

Result
======

The whole sign-off run, in both modes, gave ``SIGNOFF PASS`` after
38 minutes with 10 jobs. Every check that applies passed, routing with no
violation, and slack with +6.3 ps of setup at SS and +3.0 ps of hold at FF,
the figures that the ECO stage had given on its own extraction.

::

   pass setup/func/SS: 0.006266 ns (at least 0), u_dot_lane_1/exponent_tag[2]$_DFFE_PP_/QN to u_dot_lane_1/product_values[247]$_DFF_P_/D
   pass hold/func/FF: 0.003004 ns (at least 0), u_dot_lane_1/slot1_low[203]$_DFF_P_/QN to u_key_store_1/capture[500]$_DFF_P_/SI
   pass hold/shift/FF: 0.003004 ns (at least 0), u_dot_lane_1/slot1_low[203]$_DFF_P_/QN to u_key_store_1/capture[500]$_DFF_P_/SI
   pass rules: 0 violations
   pass drop/VSS: 0.92571 % (at most 2), 6.48 mV at clkbuf_2_3_0_u_dot_lane_0/product_clk (87.966, 91.26)
   SIGNOFF PASS attention_score: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

On the final database the project's own checks passed the cell check
(480 SLVT cells, 0.6%, and 98.6% of flops behind a gate), the four-state
reset check, the scan flush through all 16 chains and the floorplan check,
and failed the power ratios, at run r20's figures (mW, typical corner).

::

   power (mW)                     full_load   half_load        idle
   clock network                      5.330       3.420       1.341
   standard cells                    30.806      18.796       6.058
   idle         / full_load    19.7%   limit  15.0%   FAIL
   half_load    / full_load    61.0%   limit  60.0%   FAIL

The hand-off views were built again from this database by ``make
handoff-only check-views`` (``check_views: PASS``), and ``make
handoff-figures`` gave run r20's insertion delays and interface margins
to 0.1 ps.

``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record`` was repeated in the
same build at commit 0342f62, which changes only documents after 29aae23,
and is tagged ``v1.0``. It kept every stage by its digest, gave
``SIGNOFF PASS`` with 27 checks passing and the same figures in
``runs/signoff.csv``, and the own checks gave the same results.

.. image:: images/r21_final.png

The routed layout of run r21, colored by unit as in the README, with the
18 places of the ECO marked in magenta (17 swapped cells and the removed
via stack).

The sign-off figures of runs r20 and r21 are compared below, at SS unless
another corner is named.

================================  ======================  ======================
Figure                            r20                     r21
================================  ======================  ======================
Verdict                           ``SIGNOFF FAIL``        ``SIGNOFF PASS``
Setup WNS, TNS                    -7.6 ps, -21.4 ps       +6.3 ps, 0
Hold at FF, both modes            -1.8 ps (2 endpoints)   +3.0 ps
Hold at SS                        met                     +20.6 ps
Router violations                 1                       0
Port registers beyond 58.8 ps     0, worst 44.4 ps        0, worst 44.4 ps
Clock slew at TT                  57.8 ps                 57.8 ps
Worst slew                        300 ps                  300 ps
IR drop, VDD and VSS              1.11%, 0.93%            1.11%, 0.93%
Placed cells                      85,204                  85,204
Wire length                       774,349 um              774,349 um
================================  ======================  ======================

What failed or went unchecked
=============================

- The idle and half-load power ratios still miss (19.7% and 61.0%), as
  listed in ``signoff/pending`` after three attempts. The ECO changed 17
  cells and moved no bus power.
- Removing a supply via stack weakens the grid at one rail crossing. The
  sign-off drop analysis ran on the grid without it, and no own check of
  that place was made.
- The voltage swaps were judged on the flow's extraction and the flow's
  constraints (``constraints/flow.sdc``), with both corners in one
  session. The sign-off run, one corner at a time in both modes, is the
  judge of the result.
- The bare router checker (``drt::check_drc``) over x 80 to 100 um and
  y 50 to 70 um listed the same 26 other markers before and after the via
  removal, and the VSS spacing only before. The sign-off's routing check,
  which leaves out the bare checker's markers at its tiles' edges, found
  none.
- The stages up to routing were not repeated in this run. They are run
  r20's, kept by their digests, and a clean clone at commit 29aae23 would
  rebuild them with the same thread counts (run r20 repeated run r19
  exactly up to detailed routing).
