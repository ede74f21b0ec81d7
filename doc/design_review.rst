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
plan added the cases R-1 to R-3. The findings and their fixes are listed
below, each with the run or check that covers it.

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
       cycle and cleared by the core reset.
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
       ``FIGURE scores_per_kcycle``); ``test=lengths`` (rows of 1, 2 and 3
       back to back)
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
