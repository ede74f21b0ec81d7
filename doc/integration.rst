.. ----------------------------------------------------------------------------
.. integration.rst  Datasheet of attention_score for the tile
.. ----------------------------------------------------------------------------

=====================================
attention_score Integration Datasheet
=====================================

1 Block
=======

``attention_score`` is a hard block of the compute tile and is placed 64
times in the chip. It is built flat in ASAP7 with six SRAM macros, runs
``clk`` at 850 MHz and a register interface on ``axi_clk``, and routes its
signals on M2 to M7. M8 and M9 carry only its power grid, and the supply
pins are on M9. The function is described in the specification, the ports
and registers in the interface notes.

Figures in this datasheet name the run and database they come from. Run r30
is release 1.2, the mended RTL signed off in both modes with both power
ratios met, and gives the views, clock, drop, power and interface figures
of sections 2, 5.1, 8 and 9. Run r27 is release 1.1.
Figures marked r21 come from release 1.0, whose pins,
outline and interface timing budgets run r27 keeps; its clock tree and
hold margins differ. Its broadcast registers stand at the west edge
beside their input pins (specification section 7.2). Figures marked r10 come from run r10's placed and
clock tree databases, whose floorplan and pins runs r20 and r21 build unchanged.
The main figures are listed below.

=============================  =============================================  ==============================
Item                           Value                                          Source
=============================  =============================================  ==============================
Outline                        290.791 x 147.396 um, origin at the lower      r10 LEF (placed database)
                               left corner
Core area                      2.052 to 288.738 um by 2.160 to 145.260 um     ``flow/config.mk``
Signal layers                  M2 to M7 inside, pins on M4, M5 and M6         ``flow/config.mk``, r10 LEF
Supply                         ``VDD`` and ``VSS`` on M9                      r10 LEF (placed database)
Macros inside                  four fakeram7_256x256, two fakeram7_256x32     specification, section 1
Clocks                         ``clk`` 1.176 ns, ``axi_clk`` 2.352 ns         ``constraints/func.sdc``
Signal pins                    1,608                                          r10 LEF (placed database)
=============================  =============================================  ==============================

2 Views
=======

``make handoff`` builds the views from the final database into
``build/handoff``, and ``make check-views`` reads each of them with the tool
that will use it. The files are listed below.

=============================  ===================================================
File                           Content
=============================  ===================================================
``attention_score.lef``        abstract with pins, supply pins and obstructions
``attention_score_slow.lib``   timing model at SS, 0.63 V, 100 C
``attention_score_typ.lib``    timing model at TT, 0.7 V, 25 C
``attention_score_fast.lib``   timing model at FF, 0.77 V, 0 C
``attention_score.gds``        layout, SRAM cells empty
``attention_score.v``          netlist without tap, filler and decap cells
``attention_score.spef``       parasitics of the final database
``attention_score_func.sdc``   functional mode constraints
``attention_score_shift.sdc``  scan shift mode constraints
=============================  ===================================================

Each timing model is written in a session with its corner alone, from the
functional constraints with the ``clk`` port undriven, because the tile's
clock tree drives that pin. With the BUFx2 driver of the block's constraints
on ``clk``, the arcs of ``op_valid`` and ``prob_valid`` in the slow model
moved by 12 to 16 ps on the r10 clock tree database. The data inputs keep
that driver, as the budgets assume it. The flow itself has no typical
corner, so the session of the typical model reads the kit's TT cell views
and the SRAM views, the same files as the power figures of section 8.3.
The kit has one extraction model, so one SPEF serves all three corners.

The LEF obstructs M1 to M7 over the whole outline and M8 on the block's 14
supply straps only. M9 holds the supply pins and nothing else. The check
compares every LEF pin with the database in layer and shape, the Liberty
pins with the LEF pins, and the timing of the input ``op_valid`` and the
output ``prob_valid`` through the Liberty in a small test top with the
block's own timing from the database. A check arc must agree within 0.5 ps,
because the model holds it as a single value. A clock-to-output arc must
agree within 8 ps, because the model adds the output load as a lumped
capacitance, while the block's own timing puts it at the end of the port
wire. On the r10 placed and clock tree databases the clock-to-output arcs
agreed within 4.5 ps at SS and 2.2 ps at FF. The same check fails on a fast
model given as the slow one (64.5 ps off on the setup of ``op_valid`` on
the r10 clock tree database) and on a LEF with one pin moved (``make
check-views-selftest``).

On the final database of run r30, ``make handoff`` wrote the three models
and the views check passed (``check_views: PASS``). The clock-to-output
arcs of ``prob_valid`` agreed with the block within 0.4 ps at every corner
(693.0 ps at SS, 504.7 ps at TT and 397.5 ps at FF, rising), as they did
on run r27. A fast model given as the typical one
fails the check, by 4.0 to 35.4 ps on the checks of ``op_valid`` and
100.4 ps on the clock-to-output arc of ``prob_valid`` (tried on a clock
tree database, ``make check-views-selftest``).

3 Pin Map
=========

The pins lie on three edges, each group in a band that faces the neighbor
it connects to. The groups are listed below, with positions along the edge
from the block's origin.

=====  =====  =============================  =====  ==============  ==========================
Edge   Layer  Ports                          Pins   Span (um)       Faces
=====  =====  =============================  =====  ==============  ==========================
west   M4     ``op_*``                       269    3.228 to        QKV engine
                                                    48.924
west   M4     ``pat_*``                      66     49.068 to       fetcher
                                                    60.156
west   M6     ``bcast_in_*``                 513    62.352 to       broadcast bus, west side
                                                    144.208
east   M4     ``prob_*``                     111    3.420 to        P·V unit
                                                    60.012
east   M6     ``bcast_out_*``                513    62.352 to       matrix engine
                                                    144.208
north  M5     ``clk``                        1      131.436         tile clock tree
north  M5     ``axi_phase``, resets          3      244.812 to      tile clock unit and reset
                                                    245.436
north  M5     ``s_axi_*``                    98     245.772 to      AXI4-Lite interconnect
                                                    276.732
north  M5     ``scan_en``, ``scan_in``,      34     277.068 to      test controller
              ``scan_out``, ``test_mode``           287.580
=====  =====  =============================  =====  ==============  ==========================

The spans come from the r10 LEF of the placed database. Pins do not move
after the floorplan, so the final LEF must give the same positions, and the
check compares them with the database. Each broadcast bit leaves on the east
edge at the height at which it enters on the west edge, so the bus runs
straight across the block on M6, above the macros. Pins are
0.3 um deep and 0.024 um (M4, M5) or 0.032 um (M6) wide. No pin lies on the
south edge.

4 Timing Budgets
================

Every port is registered at the boundary, so no path runs from an input to
an output. A budget is the part of the cycle that the tile may use outside
the block, counted from the mean clock arrival at the block's port
registers. The hold side of every budget is 0 ps. The block is timed with a
BUFx2_ASAP7_75t_R driving each input and 4 fF on each output, with 5% OCV
and the clock uncertainty of the specification. The budgets are listed
below.

==================  =====================================  ===========  =======  ==========
Interface           Ports                                  Clock        Outside  Direction
                                                                        (ps)
==================  =====================================  ===========  =======  ==========
operand stream      ``op_data``, ``op_valid``,             ``clk``      470      in
                    ``op_key``, ``op_half``,
                    ``op_head``, ``op_token``
operand ready       ``op_ready``                           ``clk``      470      out
pattern stream      ``pat_data``, ``pat_valid``            ``clk``      590      in
pattern ready       ``pat_ready``                          ``clk``      590      out
probabilities       ``prob_*`` outputs                     ``clk``      470      out
probability ready   ``prob_ready``                         ``clk``      470      in
broadcast in        ``bcast_in_data``, ``bcast_in_valid``  ``clk``      530      in
broadcast out       ``bcast_out_data``,                    ``clk``      530      out
                    ``bcast_out_valid``
clock gate enable   ``axi_phase``                          ``clk``      470      in
register interface  ``s_axi_*``                            ``axi_clk``  1,060    in and out
scan (mode func)    ``scan_in``, ``scan_out``              ``clk``      118      in and out
scan (mode shift)   every port                             ``clk``      4,000    in and out
==================  =====================================  ===========  =======  ==========

The resets ``rst_n`` and ``axi_rst_n`` have no budget against a clock. Their
deassertion must reach the first stage of their synchronizer within one core
cycle (1,176 ps), and they have no hold requirement.

The broadcast stage is one register stage on ``clk``. ``bcast_out_valid`` is
``bcast_in_valid`` one cycle later, and ``bcast_out_data`` holds
``bcast_in_data`` of the last valid cycle, in a core reset as at any other
time. The stage shares only ``clk`` with the rest of the block and has no
reset, so the block adds exactly one cycle to the broadcast bus.

The 512 data registers of the broadcast stage are clocked earlier than the
rest of the block, so that their inputs meet the 0 ps hold side without
delay cells. Both broadcast budgets hold against the mean as for every
other port, so a tile that times the block through its Liberty views needs
nothing more. A tile timed flat sees these registers earlier than the mean
by the offset below, which its flops that drive ``bcast_in_data`` gain in
hold and lose in setup, and its flops that take ``bcast_out_data`` gain in
setup and lose in hold.

======  ===========================  =========================================
Corner  Offset from the mean (ps)    Source
======  ===========================  =========================================
SS      121.2                        global-route database of run r23
FF      79.4                         same
======  ===========================  =========================================

5 Clocks
========

5.1 Insertion Delay
-------------------

The tile's clock tree must treat the ``clk`` pin as a sink with the
insertion delay below, the arrival of the rising edge at the block's
registers counted from the pin, with the pin undriven. Each register's
arrival is taken midway between its early and late figure, which removes
the 5% OCV. The budgets of section 4 count from the mean of these
arrivals.

======  ============  ==============  ================  ==================
Corner  Mean (ps)     Range (ps)      SRAM clock pins   ``axi_clk``
                                      (ps)              registers (ps)
======  ============  ==============  ================  ==================
SS      490.6         316.4 to 642.0  427.2 to 500.5    500.7 to 505.3
FF      297.8         197.8 to 400.6  245.8 to 303.4    297.3 to 304.6
======  ============  ==============  ================  ==================

These figures come from the final database of run r30 with its extracted
wires (``make handoff-figures``, a session of each corner alone). The lowest
arrivals are the broadcast bank's data registers, which are clocked early
on purpose (section 4). Run r27 gave means of 506.0 ps at SS and 301.1 ps
at FF.

5.2 Register Clock and ``axi_phase``
------------------------------------

``axi_clk`` is ``clk`` passed by a clock gate inside the block on every
second cycle. The tile's clock unit drives ``axi_phase`` high in the core
cycle that ends with an ``axi_clk`` rising edge, and low in the other. The
gate passes that edge, so ``axi_clk`` is edge-aligned with ``clk`` (edges 1,
2 and 5 of ``clk``, period 2.352 ns), and transfers between the two domains
are single-cycle synchronous paths. ``axi_phase`` is timed against ``clk``
with a budget of 470 ps. It must toggle in every cycle of mode ``func``,
while ``axi_rst_n`` is asserted too, or the register interface cannot leave
reset. The AXI interconnect of the tile must run on the same divided clock,
in phase with ``axi_phase``.

6 Resets
========

Each domain has its own active-low asynchronous reset, ``rst_n`` for the
core and ``axi_rst_n`` for the register interface. Each is synchronized by
two flops on its own clock, so the domain enters and leaves reset on a clock
edge. The ready and valid outputs of a domain fall within 4 rising edges of
its clock after the reset is first sampled low, except ``bcast_out_valid``,
which follows ``bcast_in_valid`` throughout. The ready outputs rise within 4
edges after the reset is first sampled high, except that ``pat_ready`` waits
for a waiting beat that holds a row end until its row's query is complete.

The two resets may be asserted and released in either order. ``axi_phase``
must toggle while ``axi_rst_n`` is low. Each head takes ``SCALE`` and
``LENGTH`` as they stand when the operand port accepts its first key beat, so
software must write a head's values before that beat is offered. After a
register-interface reset they hold ``0x3E39`` and 256 tokens until written.

A reset of one domain alone has the effects listed below.

========================  ==================================================
Reset                     Effect
========================  ==================================================
``rst_n`` alone           every row in flight, query, pattern beat and
                          unsent probability is dropped, and the broadcast
                          stage passes its beats. The key stores
                          keep their contents, and ``SCALE``, ``LENGTH``,
                          ``STATUS`` and the active scale and length keep
                          their values. The QKV engine must restart with the
                          key rows of a head, the fetcher with the first
                          beat of a row, and the P·V unit must drop an open
                          row.
``axi_rst_n`` alone       ``SCALE``, ``LENGTH`` and ``STATUS`` return to
                          their reset values and an open AXI transfer is
                          dropped without a response. Rows in flight keep
                          the scale and length of their head.
========================  ==================================================

7 Test
======

The block has full scan with 16 chains of equal length within one flop,
stitched by placement, with a lockup latch wherever a chain passes between
``clk`` and ``axi_clk`` registers. The test ports are listed below.

==============  =====  ======================================================
Port            Width  Use
==============  =====  ======================================================
``scan_en``     1      shift enable, also the test enable of every clock gate
``test_mode``   1      bypasses both reset synchronizers and opens the
                       ``axi_clk`` gate on every ``clk`` edge
``scan_in``     16     chain inputs
``scan_out``    16     chain outputs
==============  =====  ======================================================

In mode ``shift`` both inputs are high, ``clk`` is the only clock, at
100 MHz, and the tester drives both resets directly. In mode ``func`` both
are low. On the final database of run r30 the scan flush traces 8,736
flops in 16 chains of 546 flops, none of them inverting, with one lockup
latch, and shifts through all of them. Run r21, before the mend of the RTL,
had 8,566 flops in chains of 535 and 536.

8 Power
=======

8.1 Supply Hook-Up
------------------

The block's grid runs from M1 and M2 rails through straps on M5, M6 and M7
to straps on M8 and M9, and its supply pins are the M9 straps. The strap
layout is listed below, with positions from the block's origin.

=====  ==========  =====  ======  ======  ==================================
Layer  Direction   Width  Pitch   Net     Center lines (um)
=====  ==========  =====  ======  ======  ==================================
M9     vertical    1.6    21.6    VSS     x = 6.052 + 21.6 k, 14 straps
M9     vertical    1.6    21.6    VDD     x = 9.252 + 21.6 k, 13 straps
M8     horizontal  1.6    21.6    VSS     y = 6.160 + 21.6 k, 7 straps
M8     horizontal  1.6    21.6    VDD     y = 9.360 + 21.6 k, 7 straps
=====  ==========  =====  ======  ======  ==================================

The M9 straps run from 2.151 to 145.269 um and are the ``VDD`` and ``VSS``
pins of the LEF. The M8 straps run across the core and appear in the LEF as
obstructions only. The tile's M9 straps must land on the block's M9 pins,
so the tile's M9 grid needs the same 21.6 um pitch, and the block must be
placed with its origin on that grid. The tile must not route M8 over the
block. The figures come from the r10 placed database and follow from the
grid settings of the flow (M8 and M9 at 1.6 um width and spacing, 21.6 um
pitch, 4.0 um offset from the core's corner).

8.2 Static Drop
---------------

The specification allows a static drop of 2% per rail at full load inside
the block, measured from its M9 pins with 6 mW for each fakeram7_256x256 and
1.5 mW for each fakeram7_256x32. The drop of the tile's grid down to the
block's M9 pins adds to it. The sign-off figures of run r30's final
database are listed below.

====  ==================  ====================================================
Rail  Limit in the block  Measured
====  ==================  ====================================================
VDD   2%                  1.10% (7.72 mV), at score bank 1's macro
VSS   2%                  0.96% (6.73 mV), at a leaf buffer of lane 0
====  ==================  ====================================================

Both rails are fed from their M9 pin shapes (13 for VDD, 14 for VSS) as
ideal sources. Run r27 (release 1.1) gave 1.11% and 0.88%. The halo of
the macro grid, added in run r13, took VDD from 1.88% to 1.12% (record of
run r13).

8.3 Power
---------

The power at the typical corner, from the bench runs with the broadcast
bus at 50% valid, is listed below in mW. The macros are counted at the
specification's figures.

===============================  =========  =========  ======
Group                            full_load  half_load  idle
===============================  =========  =========  ======
clock network                    4.619      2.805      0.882
broadcast registers              0.542      0.547      0.543
ungated flops                    0.174      0.164      0.154
rest of the logic                23.289     13.144     2.435
leakage                          0.049      0.050      0.069
standard cells                   28.674     16.710     4.082
macros (4 x 6.0 + 2 x 1.5)       27.000     27.000     27.000
block                            55.674     43.710     31.082
===============================  =========  =========  ======

These figures come from the project's power check on the final database
of run r30 with its SPEF, where idle takes 14.2% and half load 58.3% of
the standard-cell power at full load, within the specification's 15% and
60%. Run r27 (release 1.1) gave 14.3% and 58.4%, and run r21 19.7% and
61.0%. The broadcast bus, whose output wires switch in every workload,
takes most of the idle figure (2.24 mW in its output drivers and
repeaters, 0.16 mW in the input buffers that sign-off requires at its
ports, from ``make power-report`` on the same database). The rows other than the first two are the check's groups,
which ``make power-report`` splits further by unit.

9 Hold Margin at the Tile
=========================

When the tile is timed flat, with the block's netlist and SPEF, the paths
between the tile's registers and the block's port registers see the slack
below. Every budget of section 4 has a hold side of 0 ps, so a negative
hold slack is the delay that the tile must add on that interface beyond
the mean clock arrival, and a positive one is the margin that the tile's
clock skew may take. The block's own hold repair works to a margin of
10 ps at FF and 5 ps at SS on estimated wires. The worst slack of each
interface is listed below, in ps.

==================  ========  ========  ========  ========
Interface           Setup SS  Hold SS   Setup FF  Hold FF
==================  ========  ========  ========  ========
operand stream      125.3     67.7      380.2     24.8
operand ready       461.4     168.3     575.6     71.8
pattern stream      14.1      47.0      257.2     25.7
pattern ready       320.3     184.2     444.9     79.2
broadcast in        15.2      111.6     288.9     46.3
broadcast out       131.0     74.8      325.2     33.0
probabilities       459.4     104.6     566.0     44.0
probability ready   130.3     119.8     389.3     49.3
register in         816.7     108.3     1,011.6   46.5
register out        1,041.5   110.8     1,140.2   46.4
``axi_phase``       277.2     111.0     456.4     40.7
scan in (func)      326.0     54.3      546.7     29.0
scan out (func)     367.8     141.5     620.7     60.2
==================  ========  ========  ========  ========

The figures come from the final database of run r30 (``make
handoff-figures``), with the functional constraints and the ``clk`` pin
undriven. Every interface meets setup and hold at both corners. The
narrowest are the pattern stream's and the broadcast inputs' setup at SS
(14.1 and 15.2 ps) and the operand and pattern streams' hold at FF (24.8
and 25.7 ps). Run r27 gave 44.1 ps of setup at SS on the pattern stream
and 190.8 ps on the broadcast inputs.

The figures of this section before commit d424314 showed negative hold at
SS on five input interfaces (the broadcast inputs -49.2 ps, the scan inputs
-56.7 ps). The script had read the constraints before the extracted wires,
so the register that the port budgets count from, the one nearest the
mean clock arrival, was chosen on arrivals without wire delay. With the
wires read first, as sign-off reads them, the margins are those above.

When the tile uses the timing models instead, hold at the block's outputs
is optimistic, because a model's clock-to-output arcs carry the late delay
alone. The tile must then keep a hold margin at the block's outputs of at
least the spread between early and late clock-to-output delay, or time hold
flat. On the final database of run r30 that spread was 149.6 ps at SS
and 87.0 ps at FF (``scan_out[3]``), with 5% OCV.

10 Caveats
==========

The SRAM macros have a typical Liberty view only. The block's constraints
give them a derate of 10% (0.90 early, 1.10 late) in place of the missing
slow and fast corners, against 5% on every other cell and net. Every port
path starts or ends at a port register, so the SRAM views and their derate
do not enter the timing models, but they do enter the block's internal
timing in every corner.

The timing models hold no derate and no clock uncertainty, because the
model writer sets both aside. The tile applies its own. The input
arcs include the delay of the BUFx2_ASAP7_75t_R driver that the budgets
assume. The supply ports ``VDD`` and ``VSS`` appear in the models as plain
inputs without capacitance, and can be left unconnected in a timing
netlist.

The GDS holds empty cells for the six SRAM macros, because the kit has no
SRAM layout. The tile's layout must take them from the macros' own views.
