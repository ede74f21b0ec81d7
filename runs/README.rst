.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner and hold at the fast corner, in ps, with 5% OCV and
the specification's uncertainty. Area is the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - before 3ef6263
     - global placement
     - +51.9
     - 0
     - not run
     - not run
     - not run
     - 41,032
     - in r02 (33.6% SLVT)
   * - r02
     - 3ef6263
     - detailed placement
     - -2.1
     - -2.1
     - +2.4
     - 1.40% (placer estimate)
     - not run
     - 41,032
     - ``r02_first_placement.rst``
   * - r03
     - f6b2750
     - clock tree (probes)
     - -198.3 to -205.7
     - not recorded
     - -273.8 to -768.1
     - not run
     - not run
     - 41,032
     - ``r03_clock_tree_probes.rst``
   * - r04
     - f6b2750
     - global route (before the clock tree)
     - not timed
     - not timed
     - not timed
     - 0 on every layer
     - not run
     - 41,032
     - ``r04_global_route.rst``
   * - r05
     - not recorded
     - placement (power, scan)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 41,032
     - ``r05_power_and_scan.rst``
   * - r06
     - not recorded
     - detailed route, iteration 1 (stopped)
     - -9.5
     - -14.4
     - -277.7
     - 0 on every layer
     - 23,835 after iteration 0
     - 41,032
     - ``r06_first_full_pass.rst``
   * - r07
     - 566b238
     - detailed route, iteration 1 (stopped)
     - as r06
     - as r06
     - as r06
     - 0 on every layer
     - 23,835 after iteration 0
     - 41,032
     - none; r06 routed again, stopped to free memory for r08
   * - r08
     - 2b75807
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - -184.5 (SS, extracted)
     - -8,580
     - -160.7 (FF), -150.3 (SS)
     - 0 on every layer
     - 0 (router); DRC passes
     - 41,025
     - ``r08_clock_plan.rst``, ``outline.rst``
   * - r09
     - c661567
     - global route (stopped before detailed route)
     - +0.2 (after the tree, SS)
     - 0
     - +5.1 (SS), +4.1 (FF)
     - 0 on every layer
     - not run
     - 41,025
     - in ``r08_clock_plan.rst``
   * - r10
     - 52d3f12
     - detailed route (stopped)
     - -195.7 (global route, SS)
     - not recorded
     - not recorded
     - 0 on every layer
     - not run
     - 41,025
     - ``r10_clock_tree.rst``
   * - r11
     - 94628cd
     - GDS and the whole sign-off run (SIGNOFF FAIL)
     - -27.6 (SS, extracted)
     - -147.8 (internal -76.3, output -71.5)
     - -77.5 (FF), -21.3 (SS)
     - 0 on every layer
     - 0 (router); DRC passes
     - 41,025
     - ``r11_closure.rst``
   * - r12
     - 2cca8c2
     - global route repair (stopped)
     - -214.1 (before repair)
     - not recorded
     - -57.1 (hold repair stalled)
     - 0 on every layer
     - not run
     - 41,025
     - in ``r13_routed_clock.rst``
   * - r13
     - ad7efc6
     - GDS and the whole sign-off run (SIGNOFF OPEN)
     - -13.8 (SS, extracted)
     - -62.3
     - -111.8 (FF), -67.6 (SS)
     - 0 on every layer
     - 0 (router); DRC passes
     - 41,025
     - ``r13_routed_clock.rst``
   * - r14
     - 23b5ff1
     - global route (trials of the tree step)
     - +13.2 (after repair)
     - 0
     - -10.1 (FF alone)
     - 0 on every layer
     - not run
     - 41,025
     - in ``r13_routed_clock.rst``
   * - r15
     - 23b5ff1
     - global route (trial of the smaller repeaters)
     - +13.2 (after repair)
     - 0
     - -33.9 (FF alone, after the fixed hold session)
     - 0 on every layer
     - not run
     - 41,025
     - in ``r13_routed_clock.rst``
   * - r16
     - before 7d42f92
     - global route (trial of the gate moves and the port drivers)
     - -204.4 (before repair)
     - not recorded
     - not repaired
     - 0 on every layer
     - not run
     - 41,025
     - in ``r17_grt_clock.rst``
   * - r17
     - 3371f53
     - GDS and the whole sign-off run (SIGNOFF OPEN)
     - -34.3 (SS, extracted)
     - -377.3
     - -1.4 (FF), -59.7 (SS, mode shift)
     - 0 on every layer
     - 0 (router); DRC passes
     - 41,025
     - ``r17_grt_clock.rst``
   * - r18
     - 4baa726
     - GDS and the whole sign-off run (SIGNOFF OPEN)
     - -4.6 (SS, extracted)
     - -14.2
     - +3.8 (FF), -67.7 (SS, mode shift)
     - 0 on every layer
     - 0 (router); DRC passes
     - 41,025
     - ``r18_bank_west.rst``
   * - r19
     - 1c22f74
     - detailed route (see record)
     - +19.1 (global routes, after repair)
     - 0
     - +10.6 (FF, global routes)
     - 0 on every layer
     - 1 (router, iteration 45, not finished)
     - 41,025
     - ``r19_clean_clone.rst``
   * - r20
     - 8b15262 to the tree step, d11f228 after
     - sign-off (``SIGNOFF FAIL``, see record)
     - -7.6
     - -21.4
     - -1.8
     - 0 on every layer
     - 1 (router, iteration 25)
     - 41,025
     - ``r20_release.rst``
   * - r21
     - r20's routed database, ECO and finish at 29aae23
     - sign-off (``SIGNOFF PASS``)
     - +6.3
     - 0
     - +3.0
     - 0 on every layer
     - 0
     - 41,025
     - ``r21_eco.rst``
   * - r22
     - 3f57d66 (release 1.0 flow, rebuilt)
     - global route
     - +19.1
     - 0
     - +11.1
     - 0 on every layer
     - not routed
     - 41,025
     - ``r25_power.rst``
   * - r23
     - r22 with the bank's clock branch
     - global route
     - -6.7
     - not recorded
     - +13.5
     - 0 on every layer
     - not routed
     - 41,025
     - ``r25_power.rst``
   * - r24
     - r23 with the flow's own top tree
     - global route repair (stopped, RSZ-0060)
     - not measured
     - not measured
     - not measured
     - not measured
     - not routed
     - 41,025
     - ``r25_power.rst``
   * - r25
     - 355555c to the route, ECO at 1fe7f9c
     - sign-off (``SIGNOFF FAIL``, one clock pin's slew)
     - +7.0
     - 0
     - +1.5
     - 0 on every layer
     - 0
     - 41,025
     - ``r25_power.rst``
   * - r26
     - 11d4f21 (rebuilt whole at 5112c25)
     - sign-off (``SIGNOFF FAIL``, 512 unbuffered inputs and two pins' slew)
     - +13.5
     - 0
     - +3.5
     - 0 on every layer
     - 0
     - 41,025
     - ``r26_power.rst``
   * - r27
     - 52f12da (tree step of 444d3ec, route of 781db7a)
     - sign-off (``SIGNOFF PASS``, also with ``--release``), release 1.1
     - +13.2
     - 0
     - +3.3
     - 0 on every layer
     - 0
     - 41,025
     - ``r27_port_buffers.rst``
   * - r28
     - 9493a47 (first route of 9493a47)
     - global route, stopped in hold repair (about 1,100 buffers going to
       the broadcast inputs)
     - +25.2 (after repair)
     - 0
     - -12.8 (FF, broadcast inputs)
     - 0 on every layer
     - not run
     - 41,025
     - ``r28_mend.rst``
   * - r28
     - 44c728a (tree step of 9493a47)
     - sign-off (``SIGNOFF FAIL``, one early port register and five clock
       pins over 60 ps at TT, both pending)
     - +9.2
     - 0
     - +3.2
     - 0 on every layer
     - 0
     - 41,025
     - ``r28_mend.rst``
   * - r29
     - 15d5b83 (ECO of run r28's routed database)
     - ECO route, stopped: DRT-1231 in the router's third pass on two
       untouched scan pins, three shorts on new clock nets after two
       passes
     - not timed
     - not timed
     - not timed
     - not run
     - 3 shorts on changed nets
     - 41,025
     - ``r29_clock_eco.rst``
   * - r30
     - ef23f1d (ECO of run r28's routed database)
     - sign-off (``SIGNOFF PASS`` in both modes, also with ``--release``,
       own checks pass), release 1.2; trials 2 to 4 failed the ECO step's
       own checks
     - +8.7
     - 0
     - +3.2
     - 0 on every layer
     - 0 (sign-off router check); DRC passes
     - 41,025
     - ``r30_clock_tree.rst``
   * - r32
     - f5e94a0 (clean clone, ``make signoff NUM_CORES=12``)
     - sign-off (``SIGNOFF PASS``, own checks pass), DEF equal to run
       r30's at every compared stage
     - +8.7
     - 0
     - +3.2
     - 0 on every layer
     - 0 (as run r30)
     - 41,025
     - ``r32_rebuild.rst``
