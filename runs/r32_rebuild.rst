.. ----------------------------------------------------------------------------
.. r32_rebuild.rst  Run r32: release 1.2 rebuilt from a clean clone
.. ----------------------------------------------------------------------------

===============================================
Run r32: Release 1.2 Rebuilt from a Clean Clone
===============================================

Run r30 was built in stages across several runs: run r28's stages up to
the route, then the ECO stage of commit ef23f1d on a copy of that build.
Run r32 rebuilt the block in one pass from a fresh clone of commit
f5e94a0 with an empty build folder, with ``make signoff NUM_CORES=12`` and
only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set.
The RTL and flow of that commit are those of run r30, since the later
commits change only documents.

Stages
======

The stage times are listed below, at 12 threads on this machine (15
cores, 48 GB). A sign-off run at ``-j 12`` and the continuous-integration
run at 8 threads ran beside its first hour, which changes the times but
not the results.

=================================================  ============
Stage                                              Time
=================================================  ============
synthesis                                          4 min
floorplan, macros, taps and grid                   3 min
placement                                          16 min
tree step with its repairs                         24 min
global route with its repairs                      57 min
detailed route (peak 34 GB)                        2 h 27 min
fill cells                                         1 min
ECO stage                                          1 h 02 min
final stage and GDS                                9 min
=================================================  ============

The whole build took 5 h 22 min to the GDS, against about 4 h 57 min
for the same stages in runs r28 and r30.

Result
======

The DEF written from each database below by ``write_def`` equals, line
for line, the one written from the same database of run r30's build:

=================  ======================  ===========
Database           DEF lines               Difference
=================  ======================  ===========
``4_cts``          303,923                 none
``5_3_fillcell``   2,114,950               none
``5_4_eco_tree``   2,095,290               none
``6_final``        2,095,290               none
=================  ======================  ===========

The synthesized netlist differs from run r30's only in the source paths
of its ``src`` attributes, and the router's counts are the same at every
iteration (26,124 violations after the first, none after the ninth). The
final stage's log equals run r30's apart from file paths. The ECO step
printed the same lines as in run r30:

::

   eco_tree: 4 cells added, 10 nets to route again
   eco_tree: 614 router violations reported, 0 shorts or on changed nets or new cells

The sign-off run of ``make signoff`` on the rebuilt database (``-j 12``,
32 minutes) passed:

::

   PASS  clocks       13 of 13 items passed, 1899 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS attention_score: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Outside the project's own checkout the lock files are not found, so
``lock`` is not applicable there. The own checks were started by hand
with ``scripts/own_checks.sh`` on the same database beside the sign-off
run and passed (5 of 5, idle 14.2%, half load 58.3%). The copy that
``make signoff`` starts after the sign-off run was stopped after its
first two checks had passed, because it repeats them.

Not done or unchecked
=====================

- The lock was not compared in the clean clone's sign-off run. The
  release run of run r30 in the project's checkout compared it (3 of 3
  items passed).
- The GDS files and the databases' other contents were not compared.
- Only 12 threads, the count of runs r28 and r30, was tried.
