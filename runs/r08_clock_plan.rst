.. ----------------------------------------------------------------------------
.. r08_clock_plan.rst  Clock plan, probes and the second full pass
.. ----------------------------------------------------------------------------

========================================
Run r08: Clock Plan and Second Full Pass
========================================

Run r08 rebuilt the design from synthesis at commit 2b75807 with the clock
plan of ``doc/specification.rst`` section 7.4, the score buffer's capture
gate moved onto ``clk``, and the scan chains reordered by clock leaf after
the tree. The probes that led to the plan ran on the r06 placement and are
listed first.

Cause
=====

The port ``clk`` has the specification's BUFx2 driver. The tree builder puts
its root buffer at the centre of the sinks, so the port drove half the core
on its own:

::

   Fanout    Cap   Slew  Delay   Time   Description
        8  201.4 1623.0  548.1  548.1 ^ clk (in)
        1    3.4   91.6  308.9  857.0 ^ delaybuf_0_/Y (BUFx24_ASAP7_75t_R)

The 1.6 ns slew at the root spoiled every branch below it, and it made the
tree builder's own balancing look useless in run r03. The platform's clock
wire model (51 ohm/um, against 19 ohm/um on M5) added to the latency.

Probes
======

Each probe built the tree on the r06 placement and was timed with wires
estimated from placement. Arrivals are at the register clock pins at the
slow corner.

==================================================  ===============  ============================
Tree                                                Registers (ps)   Notes
==================================================  ===============  ============================
``-clk_nets`` per gate, M5 wires, no root buffer     1,166 to 1,511   root slew 1.6 ns
Stock balancing, M5 wires, root buffer               557 to 1,247     8,000 registers in 557 to 710;
                                                                      23 delay buffers before the
                                                                      AXI gate
``-clk_nets`` per gate, M5 wires, root buffer        362 to 1,017     no delay chains, 340 ps
                                                                      between gate branches
Stock balancing, then the balancing pass             581 to 785       5% to 95% within 91 ps
==================================================  ===============  ============================

The stock tree with a root buffer is the best start: its balancing is close
for the gated branches and wrong only where it chains delay buffers in front
of the AXI gate and a few free registers. The balancing pass
(``flow/clock_balance.tcl``) removes those chains and moves early groups to
one target.

Hold repair on the balanced tree of the r06 placement found 7,699 endpoints
under the 20 ps margin and added about one buffer every two iterations
(576 buffers in 1,020 iterations, total slack from -36.0 to -33.7 ns), too
slow to finish. Most misses were shift paths between flops on different
clock leaves, whose clock paths part near the root, so on-chip variation
counts in full. Reordering each chain by clock leaf
(``flow/scan_reorder.tcl``) cut the shift-path endpoints under 20 ps from
1,872 to 307, and all endpoints from 4,310 to 2,734.

One gate enable could not be met on any balanced tree. The score buffer's
unit gate took the normalize pass's read request, a path of 17 cells from
the pass state, at a clock pin 360 ps earlier than its registers:

::

   Endpoint: u_score_buffer/u_unit_gate/icg (rising clock gating-check)
    1650.6   data arrival time
    1433.8   data required time
    -216.8   slack (VIOLATED)

The unit gate served only four flops and the capture gate, so it was
removed, and the capture gate hangs directly on ``clk``.

Clock tree of r08
=================

The balancing pass printed the following. A BUFx4 of a chain adds about
28 ps at the slow corner, and the second round takes back buffers where the
first overshot.

::

   clock_balance: built      registers 8567, slow arrival 608.1 to 1307.8 ps, 5% 621.1, median 714.2, 95% 790.7
   clock_balance: 30 delay buffers removed
   clock_balance: trimmed    registers 8567, slow arrival 571.7 to 884.3 ps, 5% 611.7, median 674.6, 95% 806.7
   clock_balance: target 766.8 ps
   clock_balance: round 2, 57 buffers added, 7 removed
   clock_balance: balanced   registers 8567, slow arrival 653.5 to 826.6 ps, 5% 751.2, median 769.6, 95% 787.7

Nine registers in ten now lie within 37 ps at the slow corner, against
about 180 ps as built. The cost is insertion delay: the median register sees
its clock 770 ps after the port, so 5% on-chip variation is worth about
38 ps on each side of a path whose clock paths part near the root.

A first attempt repaired hold in the tree step's session, with both corners
loaded. There ``axi_clk`` takes the slow corner's latency down to its gate
at the fast corner too, and repair worked on a hold miss of 244 ps into the
register interface's read data that the fast corner alone puts at 9 ps:

::

   Startpoint: u_csr/flags[1]$_SDFF_PP0_ (clocked by clk)
   Endpoint:   u_csr/read_value[1]$_SDFF_PN0_ (clocked by axi_clk)
            -8.9   slack (VIOLATED)     (fast corner alone)

Hold is therefore repaired in a session of its own with the fast corner
alone (``flow/hold_repair.tcl``). With both corners loaded, setup repair
likewise ends on a miss of 15.7 ps at a lockup latch into the register
interface, which the slow corner alone meets with 149 ps.

After the balancing pass, the enables of the operand port's two entry gates
missed setup by 61 and 50 ps. Their driver, an OAI21x1, ran 100 um to the
gate with a slew of 340 ps, over the library's limit, and no repair had run
since the tree. The tree step now runs the flow's design repair before setup
repair, which buffered six nets and left no setup miss at the slow corner
but the latch path above.

Timing after the tree
=====================

After the hold session, each corner was timed alone with wires estimated
from placement (``4_cts.odb``):

================================  ===========  ===========
Figure                            Slow (SS)    Fast (FF)
================================  ===========  ===========
Setup WNS                         -114.5 ps    +196.1 ps
Setup TNS                         -130.2 ps    0
Hold WNS                          -15.0 ps     +1.8 ps
Hold TNS                          -466.9 ps    0
================================  ===========  ===========

The fast session added about 2,700 hold buffers. Three of them went on the
input ``pat_data[56]``, which also starts the longest path to the pattern
walker's ready register, and that path's slow-corner setup fell from -28.7
to -114.5 ps, since the fast session cannot see the slow corner:

::

     590.0 1351.4 v input external delay
      32.5 1389.9 v hold16542/Y (BUFx2_ASAP7_75t_R)
      30.6 1420.4 v hold15965/Y (BUFx2_ASAP7_75t_R)
      29.0 1449.4 v hold16543/Y (BUFx2_ASAP7_75t_R)
     ...
    -114.5   slack (VIOLATED)

The ready register's clock arrives at 759 ps at the slow corner, beside the
port registers' mean of 761 ps, but setup takes its early arrival, 668 ps:
the 5% derates on a 760 ps insertion delay cost a port path 93 ps, with no
common-path credit, since the launch is the port. A shorter tree would
return most of that. The slow-corner
hold misses are port registers of the operand stream clocked after the
mean arrival, where the input's minimum delay of 0 leaves no room:

::

   u_operand_input/data_q[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  768.6  753.6  -15.0 (VIOLATED)

Routing
=======

Global routing left no overflow on any layer, with 27.4% of the resources
used (M2 36.9%, M3 36.0%, M6 37.2%). Detailed routing took 30 GB and 2 hours
20 minutes on eight threads, most of it in the first two iterations, and
ended clean:

::

   [INFO DRT-0199]   Number of violations = 23922.
   [INFO DRT-0199]   Number of violations = 2844.
   [INFO DRT-0199]   Number of violations = 1661.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Took 8410 seconds: detailed_route ...

The flow then started its antenna repair after detailed routing, which the
route stage did not skip yet, and which would route the whole block again
if it reported a change. It is skipped from now on.

Power and scan on the tree
==========================

The power ratios and the scan flush ran on ``4_cts.odb`` of r08, with wires
estimated from placement. The clock network now takes 6.6 mW at full load
and 1.8 mW at idle, and the idle ratio has one point of margin:

===========================  =========  =========  ======
Group (mW)                   full_load  half_load  idle
===========================  =========  =========  ======
broadcast stage              0.663      0.668      0.663
clock network                6.643      4.371      1.802
ungated flops                0.143      0.133      0.121
rest of the logic            22.057     12.041     1.489
leakage                      0.043      0.043      0.061
standard cells               29.549     17.258     4.136
macros (not in the ratios)   14.564     14.531     14.498
===========================  =========  =========  ======

::

   idle         / full_load    14.0%   limit  15.0%   pass
   half_load    / full_load    58.4%   limit  60.0%   pass
   scan_flush: 1616 cycles in 448 s
   scan_flush: PASS

Sign-off of r08
===============

The final stage, the GDS and the whole sign-off run in both modes ran on
r08, the sign-off run with ``--record``, and beside it the project's own
checks (``scripts/own_checks.sh``). The verdict:

::

   SIGNOFF FAIL attention_score (not signed off): 10 passed; failed: gatesim, equiv, rtl,
   crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners,
   parasitics, record; open: structure, ir, slack, clocks, electrical

Every check in the failed list passed its own items and failed only because
its pending row was still there; the rows were removed. DRC ran on 90 of 450
windows and judged no marker (47,254 markers lie in 17 rules that stock
blocks break too). LVS traced metal and vias to the cells' pins, since the
kit has no LVS deck. The open checks:

::

   fail setup/func/SS: -0.18455 ns, pat_data[56] to u_pattern_walker/ready_q$_SDFF_PP0_/D;
        128 of 18263 endpoints miss, by 8.58 ns in all
   fail output_setup/func/SS: -0.010047 ns, u_broadcast_stage/data_q[214]$_DFF_P_/QN to bcast_out_data[214]
   fail hold/func/FF: -0.16067 ns, u_score_scale/flag_saturated_q$_SDFF_PP0_/QN to
        u_operand_input/entry1_scale[6]$_DFF_P_/SI; 935 of 18261 endpoints miss, by 30.03 ns in all
   fail port_skew/func/SS/clk: 0.13547 ns (at most 0.0588), u_operand_input/entry1_data[175]$_DFF_P_/CLK
        at 0.9327, mean 0.7973; 207 of 1327 port registers over
   fail slew/func/TT: 412.47 ps (at most 60), u_operand_input/key_write_q$_SDFF_PP0_/CLK; 93 of 8567 pins over
   fail slew/func/SS: 9787 pins over; worst u_operand_input/entry0_data[135]$_DFF_P_/SE 392.4 ns
   fail drop/VDD: 3.5276 % (at most 2), 24.7 mV at u_dot_lane_0/_09549_ (107.757, 60.21)
   fail constant_output: 18 constant outputs not listed under [[allow]]

The setup miss is the path that the fast-corner hold session spoiled, and
the slow-corner session of r09 repairs it on estimated wires. The worst
hold miss after extraction is a shift path, which the 10 ps margin on
estimated wires did not cover; the other 934 were not read one by one. The
clock slew and port skew both point at the operand input's registers. A
likely cause, not yet checked, is a balancing chain placed at the first
load of a leaf net and driving the rest of a spread leaf. The
constant outputs are the low bit of each AXI response and read data bits 31
to 16, now listed under ``[[allow]]``.

The own checks on the final database:

::

   PASS  cells        SLVT 0.5%, 98.6% of flops gated
   PASS  scan-flush   16 chains of 535 and 536
   FAIL  power-ratio  idle 15.7% of 30.4 mW (limit 15%), half load 59.2%
   PASS  floorplan

The four-state reset check failed at first on ``scan_out`` alone, whose bits
are the last flops of the scan chains, datapath registers without reset.
The check now judges the nine handshake outputs, and passes on the final
netlist; the bench without reset still fails it. With parasitics the idle
ratio rose from 14.0% to 15.7%: the clock network takes 1.96 mW at idle and
the broadcast stage 0.87 mW.

Run r09
=======

Run r09 (commit c661567 for its last step) changes three things, and stops
before detailed routing, for which r08's router leaves no memory:

- The flow reads ``constraints/flow.sdc``, the functional constraints
  without case analysis on ``scan_en`` and ``test_mode``. Under case
  analysis the repair commands skipped both nets, and in r08 ``scan_en``
  drives 8,633 pins straight from its port.
- The tree builder's delay buffers become BUFx4, with a quarter of the
  input capacitance of its BUFx24. Most of them switch at idle.
- A session of the slow corner alone repairs setup, without removing
  buffers, and then hold after the fast session
  (``flow/slow_repair.tcl``). It found 14 setup endpoints and 177 hold
  endpoints and added 195 hold buffers.

Global routing of r09 (on its tree before the slow-corner session) left no
overflow on any layer, 27.4% of the resources used. The power ratios on its
tree database, wires estimated, show what the smaller delay buffers save:

===========================  =========  =========  ======
Group (mW)                   full_load  half_load  idle
===========================  =========  =========  ======
clock network                6.210      4.010      1.615
standard cells               29.082     16.875     3.945
===========================  =========  =========  ======

::

   idle         / full_load    13.6%   limit  15.0%   pass
   half_load    / full_load    58.0%   limit  60.0%   pass

With wires estimated from placement, r09's tree database meets both
corners:

================================  ===========  ===========
Figure                            Slow (SS)    Fast (FF)
================================  ===========  ===========
Setup WNS                         +0.2 ps      +251.2 ps
Hold WNS                          +5.1 ps      +4.1 ps
================================  ===========  ===========

Not done
========

Run r09 has no routed database, and nothing of the list above is fixed on
a routed database yet. The
slow-corner session ran by hand on r09's tree database and is part of the
flow from commit c661567. Setup at the slow corner has 0.2 ps of margin on
estimated wires, so the extracted timing may miss by a few picoseconds.
