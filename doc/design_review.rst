.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------------

=============
Design Review
=============

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in it
and who read only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second review of the
plan added the cases R-1 to R-3. The clock tree of specification section 7.4
changed the clock architecture in run r10 and was reviewed again in the same
way, which added the cases CR-1 to CR-7. The move of the broadcast bank to
the west edge in run r18 (specification sections 7.2 and 7.4) was reviewed
in the same way from the requirements and those sections, which added the
cases BR-1 to BR-8. The power recovery of runs r22 to r25 (the broadcast
bank's clock branch, the flow's own tree above the gates with delay below
them, and one repeater on each broadcast output) changed sections 7.2 and
7.4 and was reviewed in the same way from the requirements and sections 5,
7 and 8, which added the cases PR-1 to PR-4. The changes of run r26 to
steps 1 and 3 of section 7.4 (input buffers removed beside their
registers, halfway buffers by side, the SRAM buffers on the free
registers' tree) were reviewed in the same way from the requirements and
sections 5, 7 and 8 once the run's flow was fixed, which added the cases
PR-5 to PR-9. The branch buffer of step 7 and the slew swap of step 10
added for run r27 were reviewed in the same way from the requirements,
sections 1, 5, 7 and 8 and the two scripts, while run r27 was routing,
which added the cases PR-10 to PR-18. The mend of the score buffer, the
walker's estimates and the broadcast stage's reset for run r28 (sections
3.1, 3.3 to 3.5, 3.7, 5.2 and 5.3) was reviewed in the same way from the
requirements and sections 1 to 3 and 5, which added the cases FR-1 to FR-6.
Step 9 of section 7.4, which repairs two clock faults of run r28 on the
routed database, was reviewed in the same way from the requirements,
section 7.4, the ECO scripts and the logs of its first trial, which added
the cases PR-19 to PR-24. The leaf moves and the placement of new cells
added to step 9 for run r30 were reviewed in the same way from the
script, its change and the logs of run r30's first trial, which added the
cases PR-25 to PR-30.
The findings and their fixes are listed below, each with the run or check
that covers it.

2 Findings
==========

The table below lists each failing case, its severity, the fix and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All 513 broadcast flops behind the valid-enabled gate: with valid
       1, 0, 0 the output valid stays high and the matrix engine takes one
       beat three times; after reset with valid low the valid flop is never
       clocked.
     - serious
     - Only the 512 data flops are gated. The valid flop is clocked every
       cycle and has no reset, so it follows ``bcast_in_valid`` in a core
       reset as well (specification 3.7).
     - every bench run (broadcast check each cycle at 50% valid, through
       ``test=reset_core``); four-state reset check with
       ``bcast_in_valid`` low
   * - DR-2
     - The 32-cycle bound was counted from walker issue, and a row end in the
       last slot of a queued beat gave 33 to 38 cycles from the pattern
       handshake. A 1-index row after a 256-index row cannot meet it at all.
     - serious
     - The bound counts from the handshake of the beat that holds the row
       end. A beat holds at most one row end. The walker accepts a beat only
       with at most two indices left in hand and holds a row-end beat until
       the earlier passes will end in time (specification 3.4).
     - latency assertion in every run; ``test=lengths`` (rows of 16, 64,
       65, 128, and 256 followed by 1, 2 and 127)
   * - DR-3
     - One query register per lane corrupts a score at a row boundary, or a
       bubble per row caps rows of 64 at 985 scores per 1,000 cycles.
     - serious
     - Two query registers per lane, selected by the row parity that travels
       with each index.
     - ``test=full_load`` (rows of 64 and 65 alternating, a new query each,
       an index in every cycle of the scoring phase); ``test=lengths``
       (rows of 1, 2 and 3 back to back)
   * - DR-4
     - A synchronous reset misses gated flops, and ready outputs cleared late
       let ports accept transfers while the logic behind them is in reset.
     - serious
     - The unit reset is ORed into every gate enable. Ready and valid
       outputs are cleared by the same registered reset as the logic behind
       them (see R-3). ``axi_phase`` must toggle during ``axi_rst_n``.
     - ``test=reset_core`` and ``test=reset_axi`` (handshakes counted during
       reset); four-state reset check
   * - DR-5
     - A core reset alone in mid-row leaves the pattern stream paired with
       the wrong query for every later row.
     - serious
     - The specification states the restart contract (section 5.3): a new
       head on the operand stream, a new row on the pattern stream, and the
       P·V unit drops an open row.
     - ``test=reset_core`` (resets in mid-row and in mid-key-load, later rows
       checked against the model)
   * - DR-6
     - With the query copy in the 30 um channel about 1,700 nets cross its
       south end against about 1,400 tracks.
     - serious
     - The query registers sit in the south band beside the multipliers.
       Key read data may use M7.
     - run r04: global route of the placed floorplan, no overflow on any
       layer, 1,079 and 1,293 nets across the channel mouths against 2,384
       vertical tracks, 415 to 562 nets on M6 over each key macro
   * - DR-7
     - Idle power was 16% of full load because port registers and the
       register interface were clocked every cycle.
     - serious
     - Port data registers are gated by their port valid, the register
       interface by its access, and SLVT is kept off always-clocked logic.
     - run r05: ``test=idle``, ``test=half_load`` and ``test=full_load``
       simulated on the placed netlist, idle 10.9% and half load 58.1% of
       22.8 mW; the power-ratio check (``make power``)
   * - DR-8
     - Rows of 128, 64 and 128 with row 3 started early and ``prob_ready``
       low for 110 cycles: the third row overwrites unread words of the
       first.
     - moderate
     - A row starts only when the pass two rows earlier has read its last
       word. The early start is not used.
     - ``test=backpressure`` (120 cycles of back-pressure in a pass, every
       probability checked)
   * - DR-9
     - A head of 256 tokens takes 512 operand beats with no scoring, so a
       whole-run figure is 969 for rows of 64.
     - moderate
     - The figure counts the scoring phase after the keys are loaded, as the
       specification defines (section 9). The cost of a head change is
       stated (section 3.4).
     - ``test=full_load`` prints the windowed and the whole-run figures
   * - R-1
     - The fetcher pauses in a row of 40 indices after 21, the lanes drain,
       and the next head's keys overwrite tokens that the row still needs.
     - serious
     - A key beat is written only when every query already received has
       had all its indices issued and the lanes and scale stage are empty
       (specification 3.1).
     - ``test=heads`` (pattern stream paused 30 cycles in a row while the
       next head's keys wait)
   * - R-2
     - Scale and length were captured per row, so a register write near a
       head boundary scores the last rows of one head with the next head's
       scale.
     - serious
     - ``SCALE`` and ``LENGTH`` are next-head values. The values held when a
       head's first key beat is accepted become the active ones.
     - ``test=heads`` and ``test=value_edges`` (register writes during the
       previous head)
   * - R-3
     - Outputs ANDed with the asynchronous reset change inside the running
       neighbors' setup windows, a path from an input port to an output
       port.
     - serious
     - Both edges of each reset are synchronized. Ready and valid outputs are
       registers cleared by the synchronized reset, so no output changes
       between clock edges (specification 5.2).
     - ``test=reset_core`` and ``test=reset_axi``; sign-off timing (no path
       from an input port to an output port)
   * - CR-1
     - The section put on-chip variation at 30 ps. With a 612 ps median
       insertion at the slow corner, a path whose clock paths part at the
       root loses 61 ps, and a port path, which has no common clock path,
       loses it in setup (r10 slow session: worst setup endpoint
       ``u_prob_output/port_beat[37]`` from ``prob_ready`` at +0.5 ps).
     - serious
     - Section 7.4 states 10% of the insertion on such paths and its cost
       to every port budget. The shorter tree of CR-5 returns part of it.
     - sign-off setup and hold of the run that follows
   * - CR-2
     - Balancing aims at the median of the trimmed tree (584.5 ps), but the
       port budgets count from the mean after balancing (613.9 ps). The
       broadcast bank's 513 port registers stand 51.5 ps before the mean,
       beyond the 48.8 ps that section 7.4 allows before routing.
     - moderate
     - Open. The target will be the mean of all registers after each
       round, with a tighter tolerance for groups that hold port registers.
     - ``scripts/clock_report.tcl`` at every corner; sign-off ``clocks``
   * - CR-3
     - Gate isolation runs once, before the balancing rounds. Lane 0's query
       gate still saw 87.8 ps of slew at the slow corner (69.5 ps at TT)
       after them, and nothing times the port skew again after the upsizing
       of step 6.
     - moderate
     - The upsizing after global routing (``flow/grt_repair.tcl``) covers
       the pin in r10. Open: isolation after the last round, and the clock
       report repeated after step 6.
     - sign-off ``clocks`` of r10; clock report on the routed database
   * - CR-4
     - Balancing chains at the gates' clock pins and the macro leaf buffers
       switch every cycle at idle: 108 cells, 0.335 mW at TT, about 1.1
       points of the idle ratio.
     - moderate
     - Open. The measured idle ratio on the r10 tree is 12.5% (estimated
       wires), within the 14% aim, so the chains stay until the tree is
       shortened.
     - own power-ratio check on the final database
   * - CR-5
     - The budget gave 60 ps for two levels at 40 ps each, and the farthest
       register lies 293 um from the pin, not 275. Without the balancing
       cells the r10 path is 490 ps, 35 ps above the old budget.
     - minor
     - Budget corrected to 80 ps for that segment, 475 ps in all, and the
       distance to 293 um.
     - clock report after the shared-chain change
   * - CR-6
     - Chains are sized at 28 ps per RVT BUFx4, but inserted cells measure
       about 35 to 42 ps at the slow corner, so a group 70 ps early gets
       three cells and overshoots by 35 to 47 ps.
     - minor
     - Open. Chains will be sized from the measured delay of the cell just
       inserted.
     - balancing log, groups outside the 20 ps tolerance after round 2
   * - CR-7
     - The section said every register is clocked through a gate, and gave
       1.4% free in the same paragraph.
     - minor
     - Section 7.4 gives the 118 free registers and how they are balanced.
     - clock report (counts all 8,567 registers)
   * - BR-1
     - One repeater near the middle, moved to the nearer macro edge at
       x = 138 um, leaves 131 and 153 um segments. On a wire model fitted to
       run r17's extracted output wire (0.33 fF/um, about 50 ohm/um) that
       gives about 400 ps of slew at the repeater and 580 ps at the pin,
       against the 320 ps limit.
     - serious
     - Two repeaters per output, in the lane 0 and lane 1 channels, and the
       bus given M6 capacity in global routing, since run r17's outputs ran
       on M2 to M5 around the macros.
     - sign-off slew and output setup, run r18
   * - BR-2
     - Output setup of ``bcast_out_data[100]`` comes to about +30 to +50 ps
       at SS with one repeater on that model (249 ps in run r17), and a bit
       with bit 229's detour to about -70 to -100 ps.
     - serious
     - As BR-1.
     - sign-off setup, run r18
   * - BR-3
     - An input path of one BUFx2 and 5 um of wire has about -13 ps of hold
       slack at SS with the bank 25 ps early, so each input keeps about one
       hold buffer.
     - moderate
     - Confirmed and larger. The bank stood 17 ps after the mean at SS on
       global routes of run r18, not before it, and the port paths carry the
       5% derate on the whole insertion delay, so hold repair at FF put about
       five BUFx2 on each input (5,604 hold cells after the tree step against
       3,023 in run r17). They took about 1.0 mW at idle on placement
       estimates. Open.
     - hold buffer count on the bus, run r18
   * - BR-4
     - The balancing passes leave a group within 20 ps of its goal, in
       28 ps steps, so the bank can settle from about -45 to -5 ps.
     - moderate
     - Confirmed. The bank's gate had no delay of its own to remove, and the
       bank stood 17 ps after the mean at SS on global routes of run r18
       (goal 25 ps before it). Open.
     - clock report, run r18
   * - BR-5
     - The output inverter was free to sit anywhere between the register at
       the west edge and the pin, and the output BUFx6f was placed beside
       it, so the register could drive the western part of the wire.
     - moderate
     - The inverter is moved beside its register before the BUFx6f.
     - pre_cts log, run r18
   * - BR-6
     - On the wire model, idle comes to 15.7% of full load at best and 16.7%
       with the hold buffers, against the 15% limit. The output wire of
       99 fF is the largest item.
     - serious
     - Confirmed. On placement estimates after the tree step, idle was 18.0%
       in run r18 against 16.4% in run r17 at the same stage: the hold
       buffers of BR-3 took more than the shorter input wires saved. Open.
     - own power-ratio check, run r18
   * - BR-7
     - Section 7.4 said the output slack covers the earlier launch, which in
       fact gains output setup and costs input setup and output hold.
     - minor
     - Paragraph reworded.
     - none needed
   * - BR-8
     - ``valid_q`` is on the free tree and gets no offset.
     - minor
     - Stated in section 7.4.
     - none needed
   * - PR-1
     - With the bank clocked early at FF and one repeater fewer on each
       output, the output hold side at FF was worked out at +10 to +23 ps
       with RVT cells and below zero with LVT, against the "hundreds of
       picoseconds" that section 7.4 claimed.
     - moderate
     - Measured instead of estimated. On global routes of run r23 the bank
       stood 79.4 ps before the mean at FF, and the worst output hold slack
       was +65.3 ps there (+129.1 ps at SS), with input hold +25.6 ps at FF.
       Run r25's removal of one repeater and the inverter's buffer is
       judged on its own global routes and at sign-off. Section 7.4 now
       gives the measured margins.
     - output hold at FF, runs r23 and r25, sign-off ``slack``
   * - PR-2
     - The bank's 512 registers are 6% of all registers, so clocking them
       120 ps early moves the mean that every port budget counts from by
       about 7 ps, and every other port register stands 7 ps later against
       it.
     - moderate
     - The flow's port register passes and balancing already count from
       the mean of all registers, bank included, as sign-off does, so the
       shift is seen and corrected there. The bank is left out of the 5% to
       95% spread reported in the records.
     - port skew at sign-off, run r25
   * - PR-3
     - The offset had no tolerance, was given from the median at SS alone,
       and later passes could upsize the branch's buffers without
       retuning it.
     - minor
     - Section 7.4 gives 115 to 143 ps before the median at SS, the
       tuning follows every upsizing round at the tree step and on global
       routes, and the integration notes give the offset from the mean at
       SS and FF. The optional ECO sessions of step 8 are off.
     - clock report of run r25
   * - PR-4
     - Step 7's second port register move did not exclude the bank, whose
       registers all stand beyond its 45 ps window.
     - minor
     - The flow already left the bank out (``flow/eco_ports.tcl``), and
       section 7.4 now says so in step 7 as in step 5.
     - ``grt_clock`` log of run r25
   * - PR-5
     - The input buffer rule of step 1 also removes the buffers of 192
       stream and register interface inputs whose registers are clocked
       near the mean, so hold repair puts cells back on them and the
       removal saves nothing there.
     - minor
     - Confirmed at the tree step of run r26: hold repair inserted 207
       more cells than the same flow without the removal, most of them on
       those inputs. They switch only with their stream, so neither ratio
       changes. Sign-off then failed the 512 broadcast inputs, which had
       no buffer at their ports (``port_buffers``), and a buffer inserted
       after routing left 1,024 router violations at the west edge. The
       rule is taken out of step 1 for run r27, so every input keeps its
       buffer from synthesis on.
     - hold cell count and sign-off ``electrical``, runs r26 and r27
   * - PR-6
     - One halfway buffer for each side can leave a net longer than the
       50 um split distance (a 145 um net keeps a 72.5 um segment, and
       loads 60 um east with others 40 um north and south lie 70 um from
       the buffer), and no later pass splits the new nets.
     - moderate
     - Judged by measurement. At run r26's tree step no clock pin above
       the gates sees more than 111 ps at SS, and sign-off checks the slew
       of every clock pin on the extracted routes.
     - sign-off ``electrical`` and ``clocks``, run r26
   * - PR-7
     - With the SRAM buffers on the free registers' tree, a read path's
       launch and capture clocks share only the root buffer, so on-chip
       variation takes about 20 ps more of its setup slack at SS and 10 ps
       of hold at FF than on the unit gate's free net.
     - minor
     - Judged by measurement. The read paths are timed at both corners
       with 5% OCV in sign-off on the extracted routes.
     - sign-off ``slack``, run r26
   * - PR-8
     - The bank's window of 115 to 143 ps before the median is exactly one
       RVT BUFx4 wide, so a cell slower than 28 ps where it stands leaves
       no count of cells inside it.
     - minor
     - The pass stops at the count nearest the window. In run r26 the
       bank stood 126.5 ps before the target with no cell added, and
       input hold at FF and output hold are checked in sign-off.
     - ``clock_balance`` log and sign-off ``slack``, run r26
   * - PR-9
     - The early bank moves the mean of all registers that the port
       limits count from by 7 to 9 ps.
     - minor
     - The same case as PR-2, with the same fix.
     - port skew at sign-off, run r26
   * - PR-10
     - The branch buffer pass of step 7 does not skip the broadcast bank.
       A bank leaf with a slow register pin and a far buffer would get a
       buffer that moves part of the bank by tens of ps, although only
       the branch tuning may change delay on that branch.
     - minor
     - Open. The pass is to skip nets below a fixed gate, as the other
       passes do, with the next route. In run r27 it took three nets,
       none below the bank's gate (``grt_clock`` log).
     - ``grt_clock`` log, run r27
   * - PR-11
     - The branch pass runs once, before the port register moves and the
       full route at the end of step 7, which can slow a clock pin again
       with nothing but sign-off to see it.
     - minor
     - Step 10 now swaps the leaf of a register clock pin above 62 ps at
       SS on the extracted routes to a faster threshold voltage, once
       (76.6 to 73.7 ps on run r26's pin). Running the branch pass again
       after the last port move is left for the next route.
     - sign-off ``clocks``, run r27
   * - PR-12
     - The branch buffer is always a BUFx12f, kept whether or not the slow
       pin gained, with no bound on the count. Above the gates it would
       switch at idle, and its 58 ps trigger at SS is about 53 ps at TT.
     - minor
     - Open. In run r27 the pass added three buffers, all below unit
       gates (the pattern walker's two lanes and lane 0's align gate),
       where they switch only with their gate. A smaller cell above the
       gates and removal of buffers that did not help are left for the
       next route.
     - ``grt_clock`` log and own check ``power_ratio``, run r27
   * - PR-13
     - Step 7 said "a clock net", while the pass and the upsizing skip
       nets that a clock gate drives directly.
     - minor
     - Step 7 now says "a clock net driven by a tree buffer".
     - specification 7.4
   * - PR-14
     - The branch buffers share the prefix ``clkbranch_`` with the bank's
       branch buffers of step 4.
     - minor
     - Open. The prefix is to change with the next route. No script after
       the tree step keys on the prefix.
     - search of ``flow/`` and ``scripts/``
   * - PR-15
     - The slew swap selected pins at 310 ps, while the SRAM views allow
       227 ps, so a macro pin between the two was never taken and one
       above 310 ps could fall off the list still over its limit.
     - minor
     - Each pin is now taken within 3% of its own limit (310 ps for the
       cells, 220 ps for the SRAM pins), before run r27's ECO stage.
     - ``flow/eco_vt.tcl``, run r27
   * - PR-16
     - The swap's guards time only paths between master clocks in mode
       ``func``, so a swap could take hold from an ``axi_clk`` path or one
       that only mode ``shift`` times.
     - minor
     - The hold of every path through the swapped driver, of any clock,
       at FF and SS, must now keep its value or 3 ps. Mode ``shift`` is
       not loaded in the ECO stage and is judged at sign-off.
     - ``flow/eco_vt.tcl`` and sign-off ``slack``, run r27
   * - PR-17
     - Where a corner already misses hold elsewhere, the worst-slack guard
       lets a swap take another endpoint down to that value.
     - minor
     - The guard of PR-16 covers the paths through the swapped driver.
       The setup and hold passes before it keep the worst-slack rule of
       step 10.
     - ``flow/eco_vt.tcl``, run r27
   * - PR-18
     - A commit said that run r27 routes with these changes while the runs
       table still gave r27 as stopped at the flow of commit 444d3ec.
     - minor
     - Run r27 was restarted from its tree step with the route stage of
       commit 781db7a and the ECO stage of commit 52f12da. The runs table
       and its record say so.
     - runs table, run r27
   * - PR-19
     - The step adds cells, so every ``make eco`` now routes again, and the
       router reads the whole routed database and works through the whole
       die (250 new violations at 30% of its first pass in the trial). A
       DRT-1231 would stop ``make final``.
     - serious
     - The step runs only with ``ECO_TREE=1``, so the default flow does
       not route in the ECO stage. Only the changed nets keep their
       global-route guides. Every trial on run r28's database still
       stopped in the router's third pass on DRT-1231 at the scan pins of
       two untouched cells, with every net's guides and with the changed
       nets' alone. The router now makes two passes, new cells keep a
       free M2 track over each pin, and run r30 routed with no short and
       no violation on a changed net. The step is on by default since.
     - ``eco_tree`` log, runs r29 (failed) and r30 (``SIGNOFF PASS``)
   * - PR-20
     - Violations left by that route reached ``5_route.odb`` unchecked,
       since the via pass before it reads only the route stage's report.
     - moderate
     - The step fails the stage on any violation in its own report that
       names a changed net or a new cell. The router's other reports on
       the wires it reads back are left to the sign-off's DRC.
     - ``eco_tree`` report, run r29 (three shorts on lane 0's new nets)
   * - PR-21
     - The second leaf of lane 0's align registers hangs on the RVT delay
       cell above the leaf, whose load grows from about 2.5 to 8 fF, so
       all 19 registers of the leaf arrive about 11 ps later at SS.
     - moderate
     - The second buffer now takes three registers, not 14. An LVT swap
       of the cell above was tried in run r30 and dropped: the swapped
       cell's input net lost its wires in the ECO route, and routed again
       it kept two M4 spacing violations with untouched nets. The load is
       left to the timing of the sign-off.
     - ``eco_tree`` report, run r30
   * - PR-22
     - The hold guard charges 35 ps a buffer with the worst hold slack,
       which is the fast corner's, where a buffer costs about 21 ps, so a
       chain can be cut shorter than hold requires.
     - minor
     - None. The guard errs toward hold. ``u_score_scale/reset_q`` keeps
       all three buffers (186.6 ps of hold at FF against 125 ps charged).
     - ``eco_tree`` report, run r29
   * - PR-23
     - A port register that is early and also sees a slow edge would leave
       its new chain for the second leaf and be early again.
     - minor
     - Registers that get a chain are left out of the slow-edge pass.
     - ``flow/eco_tree.tcl``
   * - PR-24
     - Step 9 said that only the changed nets are routed again and gave one
       buffer for each 35 ps where the script rounds, and the Makefile
       comment still gave the reasons against a route in the ECO stage.
       No step reports early port registers after the ECO.
     - minor
     - Step 9 and the comment now say what the script does. Early port
       registers are reported by the sign-off only.
     - specification 7.4
   * - PR-25
     - Nets whose route guides on M1 to M3 cross a new cell were routed
       again whole. The guides are 0.57 um cells, so 70 nets were taken,
       of which 11 had an M2 wire over a cell. The router's first pass
       rose from 675 to 1,056 violations, and 12 stayed on those nets
       after two passes, away from the new cells.
     - serious
     - Dropped. A new cell goes to the free sites within 4 um of its aim
       where every signal pin keeps a free M2 track, and no other net is
       routed again. None of the four new cells of run r30 had a net over
       a pin.
     - ``eco_tree`` report, run r30
   * - PR-26
     - A register moved onto another leaf (``u_dot_lane_1/slot0_high[218]``)
       left a short between that leaf's new route and an untouched clock
       net after two passes.
     - serious
     - The bound is 66 ps at SS, which the TT limit allows, because run
       r28's pins read 4.6 to 6.2 ps lower at TT after the ECO's swaps.
       That register (65.2 ps at SS, 59.0 ps at TT) no longer moves. A new
       branch may still cross a fixed wire, and the stage then fails on
       the short.
     - ``eco_tree`` report, run r30
   * - PR-27
     - Only one of lane 0's slow align registers has a leaf of its gate
       within 12 um, so the second leaf buffer of run r29 is still placed.
     - moderate
     - The second buffer is placed by the rule of PR-25. With the bound of
       PR-26 it takes three registers.
     - ``eco_tree`` report, run r30
   * - PR-28
     - An empty leaf buffer was removed before the second buffers took
       their registers, and only one level up, so a leaf emptied by the
       split, or a buffer above an emptied leaf, would stay driving
       nothing.
     - minor
     - Empty buffers are removed after the split, up the chain, and the
       first net that stays is routed again.
     - ``flow/eco_tree.tcl``
   * - PR-29
     - The shift guard added 5 ps to the shift. A moved register's faster
       edge also shortens its clock-to-output, by up to 9 ps at FF.
     - minor
     - The guard adds 10 ps.
     - ``flow/eco_tree.tcl``
   * - PR-30
     - A slow register without a clock arrival would stop the script, and
       a slow port register could move out of the port window.
     - minor
     - A register without an arrival goes to a second buffer. No slow
       register of run r28 is a port register, and the sign-off's port
       skew check covers the case, so no guard was added.
     - sign-off ``clocks``, run r30
   * - FR-1
     - After back-pressure the FIFO drains for several cycles with
       ``prob_ready`` high. If a row-end beat were taken then, the frozen
       estimate of pass ``r - 2`` would hold the row's first index for
       those cycles and its first probability would come 33 or more
       cycles after the handshake.
     - moderate
     - The walker takes no beat that may hold a row end in a cycle after a
       stall cycle, so it takes one only once the FIFO is empty and the
       pass runs. Specification 3.4 now states this.
     - ``test=backpressure`` (stalls of 200 to 1,000 cycles, worst 30
       cycles on the rows checked after them)
   * - FR-2
     - The thresholds of 14 and 13 cycles equal the write offsets, so read
       plainly a pass read and the first score write of row ``r`` meet in
       one cycle with no back-pressure.
     - moderate
     - The estimate exceeds the real time by at least one cycle, which
       section 3.3 now states with the cycle of the last read and of the
       first write. No collision occurs in any bench run.
     - ``test=half_rule`` and ``test=lengths``
   * - FR-3
     - The cost table named the release of buffer ``r mod 4`` as the cost
       of short rows, which gives 3.75 cycles a row for rows of one index,
       not the 5.0 measured.
     - moderate
     - The cost comes from the query registers: the query of row ``r`` is
       written only when row ``r - 2`` has left the multipliers. The table
       now says so and gives the measured cycles for rows of 1 to 7. Rows
       of 8 cost nothing, and rows of 16, 8, 8 and 8 repeated give 1,000
       scores per 1,000 cycles.
     - ``test=half_rule`` (``FIGURE row_cycles``)
   * - FR-4
     - Nothing stated held a row-end beat taken within three cycles of the
       previous one, before the estimates include the earlier row.
     - moderate
     - A row-end beat waits until the row end before it has been
       accounted, as the walker already did. Section 3.4 now states it.
     - ``test=lengths`` (rows of 256 followed by 1, 2 and 127)
   * - FR-5
     - "The output FIFO holds a beat" could count the output register, and
       then every output beat would freeze the estimates.
     - minor
     - The stall counts only a beat that waits in the FIFO behind the
       output register. Section 3.3 now says so.
     - ``test=half_rule`` (1,000 scores per 1,000 cycles)
   * - FR-6
     - Section 5.2 ORed the reset into every clock-gate enable, which would
       load the broadcast data in a core reset without a valid beat.
     - minor
     - Section 5.2 now excepts the broadcast data gate.
     - ``test=reset_core`` (broadcast beats through a core reset)
