.. ----------------------------------------------------------------------------
.. r02_first_placement.rst  First full-size placement at 850 MHz
.. ----------------------------------------------------------------------------

=====================================
Run r02: First Full-Size Placement
=====================================

The full RTL (two lanes) was synthesized with RVT and LVT cells, placed on the
floorplan of ``flow/floorplan_plan.tcl`` with scan flops swapped in before
the floorplan, stitched into 16 chains after global placement, then resized
and legalized (``make cts`` up to ``3_5_place_dp``). Timing is at the slow
corner with 5% OCV, 35 ps setup uncertainty, ideal clocks and wires estimated
from placement (``make report-timing REPORT_STAGE=3_5_place_dp``).

Cause and fix
=============

Run r01 let synthesis map to SLVT as well. It met timing at global placement
with 52 ps to spare but used SLVT for 33.6% of the cells, over the limit of
32%. Synthesis now maps to RVT and LVT alone, and SLVT is left to timing
repair where a path needs it. Global placement then missed by 91.6 ps on two
broadcast outputs, the register bank in the middle of the die driving pins on
the east edge:

::

   u_broadcast_stage/data_q[437] -> bcast_out_data[437]   slack -91.6 ps

The resizer buffered these nets, and after legalization the worst path is the
normalize pass's BF16 rounding into the output FIFO, 2.1 ps short:

::

   u_normalize_pass/partial_low_0[8] -> u_prob_output/port_beat[7]
     ... MAJx2 carry chain, 20 levels ...          1102.0   data arrival time
                                                   1099.9   data required time
                                                     -2.1   slack (VIOLATED)

That stage feeds the FIFO without a register, because the latency bound
leaves no cycle for one. The miss is within the 59 ps (5% of the period)
allowed before routing, so routing went ahead.

Figures
=======

The figures before and after the change of cell flavors are listed below.

=================================  ==============  ==============
Figure                             r01             r02
=================================  ==============  ==============
Synthesized cells                  not recorded    72,342
Placed standard cells              not recorded    72,825
Core (um)                          286.7 x 143.1   286.7 x 143.1
Utilization at the floorplan       53.2%           53.2%
SLVT share                         33.6%           0.0%
Setup WNS, global placement        +51.9 ps        -91.6 ps
Setup WNS, detailed placement      not run         -2.1 ps
Setup TNS, detailed placement      not run         -2.1 ps
Hold WNS (fast), detailed place    not run         +2.4 ps
Placer overflow estimate           not recorded    1.40% of tiles
Flops behind a clock gate          not recorded    8,453 of 8,566 (98.7%)
=================================  ==============  ==============

Cells and area by unit after global placement (``scripts/cell_report.tcl``)
are listed below.

=====================  ======  ==========
Unit                   Cells   Area (um2)
=====================  ======  ==========
``u_dot_lane_0``       24,515  3,264.8
``u_dot_lane_1``       24,550  3,269.2
``u_normalize_pass``   8,441   1,058.3
``u_operand_input``    1,895   421.5
``u_score_scale``      1,874   242.5
``u_prob_output``      1,628   291.1
``u_row_normalizer``   1,552   194.1
``u_pattern_walker``   1,546   222.3
``u_key_store_1``      1,201   223.9
``u_key_store_0``      1,069   213.5
``u_broadcast_stage``  1,030   210.3
``u_csr``              271     37.6
``u_score_buffer``     207     27.6
``u_clock_unit``       15      2.5
top (repair buffers)   3,031   357.9
macros                 6       11,874.2
=====================  ======  ==========

Each lane is about 24,500 cells, so one lane would give about 47,000 cells,
nearer the first estimate of 50,000, but half the throughput (one score every
two cycles, against the goal of 995 scores per 1,000 cycles). ``LANES`` stays
at 2, with 72,825 cells.

Outline
=======

Synthesis gives 9,299.2 um2 of standard cells (the synthesis report's
20,994.7 um2 less the macros' Liberty area), and the macros take
11,874.2 um2 by their LEF outlines, 21,173.4 um2 together. At
53% utilization that needs a core of 39,950 um2, which a 2:1 rectangle
gives at 282.7 x 141.3 um. The flow swaps the scan flops in before the
floorplan, which adds about 574 um2 of cells, so its core is
41,032 um2 (286.7 x 143.1 um).

Not checked
===========

Global routing was not run in this record, so the overflow figure is the
placer's estimate. Clock tree, routing, parasitics and power come with the
first full pass.

.. image:: images/r02_placed.png
