.. ----------------------------------------------------------------------------
.. r06_first_full_pass.rst  First pass through the clock tree and routing
.. ----------------------------------------------------------------------------

===========================================
Run r06: First Full Pass (Clock Tree Stage)
===========================================

The first full pass rebuilt the design from synthesis with the clock tree
built per clock net (``flow/cts_nets.tcl``), setup repair after the tree,
no hold repair (``flow/post_cts.tcl``) and routing without the flow's
incremental repair. Timing below is from ``make report-timing
REPORT_STAGE=4_cts``: propagated clocks, wires estimated from placement,
5% OCV, setup at the slow corner and hold at the fast corner.

Result
======

::

   worst slack max -9.5
   tns max -14.4
   worst slack min -277.7
   tns min -219186.8

Setup misses by 9.5 ps on three clock-gate enables that come straight from
input ports:

::

   Endpoint: u_broadcast_stage/u_data_gate/icg  (clock gating check)
                      655.7  655.7   clock network delay (propagated)
                      530.0 1185.7 ^ input external delay
                86.2   27.4 1305.4 ^ u_broadcast_stage/u_data_gate/icg/ENA
                      249.9 1425.9   clock network delay (propagated)
                      -95.0 1295.9   library setup time
                              -9.5   slack (VIOLATED)

The port budget counts from the mean clock arrival at the broadcast data
registers (656 ps), while the gate that clocks them sees the clock at
250 ps, so the enable loses the 400 ps of tree below the gate. The two
pattern-port gates miss by 3.5 and 1.4 ps for the same reason. Hold misses
by up to 278 ps, on 9,310 endpoints, most of them scan paths between
branches of the tree that differ by several hundred picoseconds.

Global routing of the clock tree database left no overflow on any layer
(total wirelength 908,978 um, 26.7% of the resources). The flow's antenna
repair after it then ran for about 30 minutes, although the kit has no
antenna rules. Detailed routing started after it and was stopped at the end
of the session in its second iteration:

::

   [INFO DRT-0194] Start detail routing.
       Completing 100% with 15685 violations.
   [INFO DRT-0199]   Number of violations = 23835.
   [INFO DRT-0195] Start 1st optimization iteration.

A first iteration with tens of thousands of violations is usual for the
router, so this figure says nothing yet about convergence. There is no GDS
and no sign-off run. The route stage now skips the antenna repair, and that
setting has not run yet.

Figures
=======

The figures before and after the clock tree are listed below.

=================================  ================  ================
Figure                             r02 (placement)   r06 (clock tree)
=================================  ================  ================
Setup WNS, slow                    -2.1 ps           -9.5 ps
Setup TNS, slow                    -2.1 ps           -14.4 ps
Hold WNS, fast                     +2.4 ps           -277.7 ps
Hold TNS, fast                     0                 -219.2 ns
Standard cells                     72,825            74,339
Global route overflow              0 (r04)           0
Detailed-route violations          not run           23,835 after iteration 0
=================================  ================  ================

Next
====

The clock plan must come before the next pass: a trunk down the broadcast
channel, the unit and port gates at one depth beside it with shallow
branches, the SRAM clock pins hung on the register tree after the tree is
built, and the broadcast gate's branch kept short, since its 512 registers
sit in one 16 um channel. Hold repair follows on that tree.
