.. ----------------------------------------------------------------------------
.. interface.rst  Ports, transfers and registers of attention_score
.. ----------------------------------------------------------------------------

===============================
attention_score Interface Notes
===============================

1 Ports
=======

Every port is registered at the block boundary, ready signals included, so no
path runs from an input port to an output port. Budgets count from the mean
clock arrival at the port registers. The hold side of every budget is 0 ps,
the driver is BUFx2_ASAP7_75t_R and the load is 4 fF.

1.1 Clock, reset and test (north edge)
--------------------------------------

The clock, reset and test ports are listed below. ``axi_phase`` has an input
budget of 470 ps against ``clk``. In mode ``shift`` every port has 4 ns
outside the block. In mode ``func`` the scan ports keep 118 ps (a tenth of the
period) outside the block, so that the chain ends are timed in both modes.
The resets are asynchronous and bounded only by the synchronizers' first
stage.

================  =====  =====  ===============================================
Port              Dir    Width  Description
================  =====  =====  ===============================================
``clk``           in     1      core clock, 850 MHz
``axi_phase``     in     1      high in the core cycle that ends with an
                                ``axi_clk`` rising edge, timed to ``clk``
``rst_n``         in     1      core reset, active low, asynchronous
``axi_rst_n``     in     1      register-interface reset, active low,
                                asynchronous
``scan_en``       in     1      scan shift enable, also the clock gates' test
                                enable
``test_mode``     in     1      test mode, bypasses the reset synchronizers
``scan_in``       in     16     scan chain inputs
``scan_out``      out    16     scan chain outputs
================  =====  =====  ===============================================

1.2 Operand stream (west edge, ``clk``, 470 ps)
-----------------------------------------------

The operand stream carries key and query beats from the QKV engine.

================  =====  =====  ===============================================
Port              Dir    Width  Description
================  =====  =====  ===============================================
``op_data``       in     256    32 E4M3 elements, element ``8e+7:8e``
``op_valid``      in     1      beat valid
``op_ready``      out    1      beat accepted in a cycle with ``op_valid``
``op_key``        in     1      1 for a key beat, 0 for a query beat
``op_half``       in     1      0 for elements 0 to 31, 1 for elements 32 to 63
``op_head``       in     1      first key beat of a head (key beats only)
``op_token``      in     8      token address of a key beat
================  =====  =====  ===============================================

1.3 Pattern stream (west edge, ``clk``, 590 ps)
-----------------------------------------------

The pattern stream carries the sparse pattern from the fetcher, in the beat
format of the specification, section 3.2.

================  =====  =====  ===============================================
Port              Dir    Width  Description
================  =====  =====  ===============================================
``pat_data``      in     64     indices, count and row end
``pat_valid``     in     1      beat valid
``pat_ready``     out    1      beat accepted in a cycle with ``pat_valid``
================  =====  =====  ===============================================

1.4 Probabilities (east edge, ``clk``, 470 ps)
----------------------------------------------

The probability stream goes to the P·V unit.

================  =====  =====  ===============================================
Port              Dir    Width  Description
================  =====  =====  ===============================================
``prob_data``     out    64     four BF16 probabilities, position ``4b`` in
                                ``[15:0]``
``prob_valid``    out    1      beat valid
``prob_ready``    in     1      beat taken in a cycle with ``prob_valid``
``prob_keep``     out    4      valid positions of the beat
``prob_last``     out    1      last beat of a row
``prob_stats``    out    40     row maximum ``[15:0]``, row sum ``[39:16]``
================  =====  =====  ===============================================

1.5 Broadcast (west in, east out, ``clk``, 530 ps)
--------------------------------------------------

The broadcast ports carry the tile's activation broadcast through one register
stage (specification, section 3.7).

===================  =====  =====  ============================================
Port                 Dir    Width  Description
===================  =====  =====  ============================================
``bcast_in_data``    in     512    broadcast data
``bcast_in_valid``   in     1      broadcast valid
``bcast_out_data``   out    512    ``bcast_in_data`` of the last valid cycle
``bcast_out_valid``  out    1      ``bcast_in_valid`` one cycle later
===================  =====  =====  ============================================

1.6 Register interface (north edge, ``axi_clk``, 1,060 ps)
----------------------------------------------------------

The register interface is an AXI4-Lite slave with 32-bit data and an 8-bit
address. The protection inputs are not provided.

==================  =====  =====  =============================================
Port                Dir    Width  Description
==================  =====  =====  =============================================
``s_axi_awaddr``    in     8      write address
``s_axi_awvalid``   in     1      write address valid
``s_axi_awready``   out    1      write address ready
``s_axi_wdata``     in     32     write data
``s_axi_wstrb``     in     4      byte strobes
``s_axi_wvalid``    in     1      write data valid
``s_axi_wready``    out    1      write data ready
``s_axi_bresp``     out    2      write response, OKAY or SLVERR
``s_axi_bvalid``    out    1      write response valid
``s_axi_bready``    in     1      write response ready
``s_axi_araddr``    in     8      read address
``s_axi_arvalid``   in     1      read address valid
``s_axi_arready``   out    1      read address ready
``s_axi_rdata``     out    32     read data
``s_axi_rresp``     out    2      read response, OKAY or SLVERR
``s_axi_rvalid``    out    1      read data valid
``s_axi_rready``    in     1      read data ready
==================  =====  =====  =============================================

2 Stream transfers
==================

Each stream follows the valid and ready rules of AXI4-Stream. A beat transfers
in a cycle in which both are high. A sender must not lower valid or change the
data of a waiting beat before it transfers, and the block relies on this: the
walker decides whether to accept a pattern beat from the beat it sees waiting.
Ready may rise without valid. ``prob_valid`` stays high and the beat stays
unchanged until ``prob_ready`` takes it.

The operand stream must deliver a head as its key rows followed by its query
rows, each row as its half 0 beat then its half 1 beat. A key beat with
``op_head`` starts a head. The pattern stream must deliver the rows in the
order of the queries, each row ending with a beat whose row-end flag is set.
A stream that breaks these rules gives wrong scores but never stops the block.

3 Register access
=================

The slave accepts one write and one read at a time. A write is accepted when
both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, in either order, and
``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle. The
response follows in the next ``axi_clk`` cycle and is held until
``s_axi_bready``. A read is accepted with ``s_axi_arready`` for one cycle, and
the data follows in the next cycle and is held until ``s_axi_rready``. A write
is not accepted while a write response waits, and a read is not accepted while
read data waits. Neither channel waits for the other.

4 Requests that meet
====================

The cases below are the places where two requests can meet on one address or
resource, with their outcome.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
Key write against key read of the same      cannot happen: a key beat waits
lane                                        in the input buffer until every
                                            received row has been issued and
                                            the lanes are empty
New head against rows in flight             the first key beat of the new head
                                            waits as above; the rows in flight
                                            finish with the old keys, scale and
                                            length
Register write against rows in flight       no effect on them: ``SCALE`` and
                                            ``LENGTH`` are copied at the next
                                            head's first key beat
Write of ``SCALE`` or ``LENGTH`` against a  the write takes effect at the
head's first key beat                       ``axi_clk`` edge that accepts it.
                                            A head beat accepted at that
                                            ``clk`` edge takes the value before
                                            the write, and one accepted at a
                                            later ``clk`` edge takes the new
                                            value
Read and write of one register accepted in  the read returns the value before
the same cycle                              the write. A read of ``SCALE`` or
                                            ``LENGTH`` accepted at a later edge
                                            returns the new value
``STATUS`` clear in the cycle in which the  the flag stays set
core raises the flag
Back-pressure against score-buffer reuse    row ``r`` does not start until the
                                            pass of row ``r - 4`` has read its
                                            last word from buffer ``r mod 4``,
                                            so a stopped pass never has its
                                            words overwritten
Score write and pass read in one bank       the write goes first and the read
                                            waits a cycle, because the macro
                                            has one port
Row-end beat after back-pressure            the beat waits until the earlier
                                            passes and output beats will end
                                            within the latency bound
Row-end beat waiting at a core reset        after the release the beat waits
                                            for its row's query, as at any
                                            other time
Query beat for a register still in use      the beat waits in the two-beat
                                            input buffer until the register
                                            holds no row in flight, and
                                            ``op_ready`` falls while the buffer
                                            is full
Core reset against open transfers           transfers completed before the
                                            ready and valid outputs fall are
                                            dropped with the rows in flight
                                            (for a beat with count 0 among
                                            them see specification section
                                            5.2); the neighbors restart as the
                                            specification states (section 5.3)
Register-interface reset against an open    the transfer is dropped, its
AXI transfer                                response is not sent
==========================================  ===================================

5 Reset contract for the neighbors
==================================

After a core reset the QKV engine must start with the key rows of a head, the
fetcher with the first beat of a row, and the P·V unit must drop a row whose
last beat it has not received. After a register-interface reset software must
write ``SCALE`` and ``LENGTH`` again before the next head's first key beat is
offered, if the reset values do not serve.

6 Integration notes
===================

- ``axi_phase`` comes from the tile's clock unit and must toggle every core
  cycle in mode ``func``, during ``axi_rst_n`` too.
- ``scan_out`` is driven by the scan chains after scan insertion and is low in
  the RTL.
- The broadcast bus shares only ``clk`` with the block. Its latency is
  exactly one cycle, during a core reset as well.

7 Test cases
============

The testbench runs are listed below. Each reads its stimulus and expected
outputs from ``tests/cases/`` and checks every probability beat, the row
statistics, the status flags and the broadcast stage in every cycle.

=====================  ==========================================================
Run                    Content
=====================  ==========================================================
``test=full_load``     one head of 256 tokens, then rows of 64 and 65 indices
                       alternating with a new query each, one index in every
                       cycle of the scoring phase; prints ``FIGURE
                       scores_per_kcycle``; power workload
``test=half_load``     the same rows at one index every two cycles
``test=idle``          no operand, pattern or register traffic
``test=backpressure``  rows of 128, 64 and 128 with ``prob_ready`` low for 120
                       cycles in a pass, then random back-pressure, then
                       a row of 251 with ``prob_ready`` low from 23 to 195
                       cycles after its row-end handshake and a row of 224
                       behind it, and stalls of 200 to 1,000 cycles in rows
                       of 1 to 256, the latency bound checked on every row
                       whose ``prob_ready`` stays high from its handshake;
                       then rows of 128, 1, 1, 1 and 256 five times, with
                       ``prob_ready`` low for 300 cycles from 4 to 8 beats
                       before the end of each row of 128
``test=half_rule``     rows of 256 and 128 alternating, and random rows of 32
                       to 256 that keep the half rule, with both streams
                       offering a beat in every cycle, each at least 995
                       scores per 1,000 cycles and one index in every cycle
                       of the scoring phase; cycles a row for rows of 1 to
                       9, 12, 16 and 28 indices
``test=lengths``       rows of 1 to 256 with short rows after long ones, the
                       latency bound checked on every row
``test=value_edges``   subnormals, zeros, largest values, signs, rounding ties,
                       saturation both ways, several heads and scales, and
                       row sums whose inverse ends in 6 or 10 zero bits
``test=errors``        indices at or above the length, NaN elements, a beat of
                       count 0, a row of more than 256 indices
``test=reset_core``    a core reset in mid-row and in mid-key-load, traffic
                       continuing, an access in the first cycle after reset;
                       a row-end beat held through a core reset of 6 edges
                       before its head and query arrive; broadcast beats in
                       every cycle through a core reset of 10 edges
``test=reset_axi``     a register-interface reset in mid-traffic, an access in
                       the first cycle after reset
``test=registers``     register reads and writes, byte strobes, SLVERR, clears
``test=heads``         several heads, register writes during the previous head,
                       the fetcher pausing while the next head's keys wait
=====================  ==========================================================

The broadcast input runs at 50% valid in every run.
