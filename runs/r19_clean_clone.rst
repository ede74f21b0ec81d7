.. ----------------------------------------------------------------------------
.. r19_clean_clone.rst  Eighth full pass, from a clean clone
.. ----------------------------------------------------------------------------

=====================================
Run r19: Full Pass from a Clean Clone
=====================================

Run r19 ran ``make final NUM_CORES=10`` and then ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 1c22f74,
with an empty build folder, so every stage from synthesis to the GDS and
the whole sign-off run was rebuilt from committed files. Synthesis,
floorplan and global placement repeated those of run r18 exactly (the same
placer iterations and wire length). A first attempt at commit 333d732 was
stopped in detailed routing and is described below.

Causes and fixes
================

Port registers at the scan ports
--------------------------------

All five port registers beyond 58.8 ps of the mean in run r18 were first
or last flops of scan chains. The sign-off counts ``scan_in`` and
``scan_out`` as ports, and the flow had left them out of its port register
set, so neither the balancing nor the port moves saw them. The chain order
after the tree step had ended chain 4 on the free tree's west end and two
chains on key store 1's capture leaves.

::

   fail port_skew/func/SS/clk: 0.11819 ns (at most 0.0588), u_pattern_walker/accepted_length[0]$_SDFFE_PP0P_/CLK at 0.6266, mean 0.5085; 5 of 1327 port registers over
   slack max output setup scan_out[4] u_pattern_walker/accepted_length[0]$_SDFFE_PP0P_/QN

The chains are now reordered before the port moves, with the two clock
leaves nearest the mean arrival at each chain's ends, and the scan ports'
registers count in the port moves and in ``make clock-report``. After the
tree step every chain end stood within 15 ps of the mean (worst +15.0 ps
at ``scan_out[15]``, -8.2 ps at ``scan_in[1]``).

The pattern walker's ready register
-----------------------------------

In the first attempt the pattern walker's ``ready_q`` and
``write_pointer`` stood 137 ps after the mean after the clock pass on
global routes. The nearest free-tree net at the mean, 12 um away, was
more than 15 ps from the mean on the incremental routes, so the port move
found no net. The move now takes a net within the full limit when none
is within half of it, and moves the port registers once more on the final
global routes of the clock pass. A trial of that last move on the first
attempt's database moved both registers and left no port register beyond
58.8 ps.

Slew and setup after routing
----------------------------

Ten of run r18's twelve slew misses were 245 to 254 ps on global routes
and 324 to 360 ps once routed, about 1.35 times more, behind the 20%
margin of the global-route repair. The margin is now 30%. Run r18's setup
repair on global routes reached +10.2 ps and the sign-off found -4.6 ps,
so the setup margin went from 15 to 25 ps. In the first attempt the hold
repair that follows then took the worst setup slack from +25.1 to +0.3 ps,
so hold repair now keeps 20 ps of setup slack.

=========================================  ==========  ==========  ==========
Global routes after repair                 r18         r19, first  r19
=========================================  ==========  ==========  ==========
Slew repair, buffers                       201         377         345
Setup WNS after setup and hold repair      +10.2 ps    +0.3 ps     +19.1 ps
Hold buffers in the repair                 1,322       79          1,033
Port registers beyond 58.8 ps at SS        0 (scan    2 (walker)  0 of 1,381
                                           ports out)
=========================================  ==========  ==========  ==========

First attempt
=============

The first attempt, at commit 333d732, held the scan-end change and the new
margins. Its tree step put every chain end within 15 ps of the mean, but
the clock pass on global routes left the pattern walker's ``ready_q`` and
``write_pointer`` 136.7 ps after the mean, with no net found for them.
Hold repair on global routes then took the worst setup slack to +0.3 ps.
Both would have failed the sign-off, so the attempt was stopped at the
start of detailed routing, and the run began again from an empty build
folder at commit 1c22f74.

::

   eco_ports: u_pattern_walker/ready_q$_SDFF_PP0_ +136.7 ps from the mean
   eco_ports: u_pattern_walker/ready_q$_SDFF_PP0_ has no net within 30.0 um

Detailed routing
================

Global routing ended with no overflow. Detailed routing started at 16:13
with 10 threads and converged more slowly than in run r18, which reached
0 violations in its eighth iteration. The violation count by iteration is
listed below.

::

   iteration   0      1     2     3    4    5    6    7    8   9  10  11  12  13  14  15  16  17  18  19  20  21 to 39
   violations  29643  5528  3575  486  232  138  126  104  104  93  93  35  35  20  20  20  5   5   4   4   4   1

The last violation is one metal spacing on M3. From iteration 21 the
iterations ran on about one thread, at one to two minutes each and at
about five minutes each from iteration 42 (19:13) on. At that rate the
router would reach its 64th and last iteration after 21:00, so neither
the finish steps nor the sign-off run could follow in this session, and
no sign-off figure of run r19 exists.

What failed or went unchecked
=============================

- Detailed routing did not reach 0 violations within its first 45
  iterations, and the run was not finished. Why this placement converges
  more slowly than r18's was not analysed. The tree step and global routes
  differ from r18's in the chain order, the port moves and about 150 more
  repair buffers.
- The first attempt's hold repair on global routes inserted 79 buffers and
  still took 25 ps of setup slack. Which paths lost it was not traced.
- None of the fixes above has been judged by the sign-off yet. They were
  judged on the tree step's and the global routes' own figures only.
- The power ratios were not measured on this run, and nothing in it
  addresses them.
