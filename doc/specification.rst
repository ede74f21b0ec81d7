.. ----------------------------------------------------------------------------
.. specification.rst  Masked attention-score unit specification
.. ----------------------------------------------------------------------------

=============================================
Masked Attention-Score Unit (attention_score)
=============================================

1 Overview
==========

The masked attention-score unit computes one row of attention probabilities
from a query row, the keys of the current head and a sparse pattern. A query
row of 64 FP8 E4M3 elements is held while the pattern walker issues the row's
column indices, one a cycle, alternately to two dot-product lanes. Each lane
reads the 512-bit key of its index from its own key store and finishes one key
every two cycles. The scale stage merges the lanes and turns each dot product
into a base-2 fixed-point score. The normalizer keeps the row's running maximum
and the sum of 2^(score - max), and writes each score into the score buffer of
the row's parity. At the row end the normalize pass reads the scores back and
sends BF16 probabilities east, with the row's maximum and sum, while the next
row is scored.

The keys of one head are loaded once over the operand stream and serve every
query row of that head. The broadcast bus passes through the block in a
register stage of its own.

The sustained rate is one score per clock cycle. The block is built with two
lanes (``LANES`` = 2). The row format, the query-stationary order and the
table-interpolated exponential follow "HOPE: An Efficient Accelerator with
Head-wise Overlap Processing for Sparse Attention in Vision Transformer",
Section III.

The main figures are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Process                        ASAP7 (predictive 7 nm), flat block
Core clock ``clk``             850 MHz (1.176 ns)
Register clock ``axi_clk``     425 MHz, ``clk`` gated by ``axi_phase``
Throughput                     one score per cycle (two lanes, one key per
                               lane every two cycles)
Query and key                  64 elements, FP8 E4M3
Key capacity                   256 tokens per head
Row length                     1 to 256 indices
Score                          16-bit two's complement, 8 fraction bits
Probability                    BF16, four per output beat
Macros                         four fakeram7_256x256, two fakeram7_256x32
=============================  ==============================================

2 Arithmetic
============

Every step below is bit-exact. The reference model in ``model/`` implements
this section and nothing else, and the RTL must match it in every bit.

2.1 Operands
------------

An E4M3 element ``x[7:0]`` has sign ``x[7]``, exponent field ``E = x[6:3]``
and mantissa ``m = x[2:0]``. The codes ``0x7F`` and ``0xFF`` are NaN. There is
no infinity, and every other code is a number. The element is decoded to a
4-bit significand and a 4-bit exponent.

====================  ===================  ================
Exponent field        Significand ``sig``  Exponent ``ee``
====================  ===================  ================
``E`` = 0             ``m``                1
``E`` = 1 to 15       ``8 + m``            ``E``
====================  ===================  ================

The value is ``(-1)^x[7] * sig * 2^(ee - 10)``, so subnormals need no special
case.

2.2 Products and alignment
--------------------------

Product ``i`` (0 to 63) of query ``q`` and key ``k`` is formed as below.

- ``ps[i] = sig(q[i]) * sig(k[i])``, 8 bits, at most 225.
- ``pe[i] = ee(q[i]) + ee(k[i])``, 2 to 30.
- ``neg[i] = q[i][7] xor k[i][7]``.

The value of the product is ``ps[i] * 2^(pe[i] - 20)``. The largest product
exponent ``emax`` is the maximum of ``pe[i]`` over all 64 products. It is taken
from the exponent fields alone, so a product with a zero significand still
takes part.

Each product is aligned in a 24-bit window whose top 8 bits hold a product of
exponent ``emax``. Bits shifted below the window are truncated.

- ``a[i] = (ps[i] * 2^16) >> (emax - pe[i])``, 24 bits unsigned, zero when the
  shift is 24 or more.
- ``v[i] = neg[i] ? -a[i] : a[i]``.

2.3 Exact sum and FP32 rounding
-------------------------------

The 64 aligned products are summed exactly, ``S = sum(v[i])``. The magnitude
of ``S`` is below 2^30, so ``S`` fits 31-bit two's complement. The value of
the dot product is ``S * 2^(emax - 36)``.

``S`` is rounded to FP32, nearest even.

- ``S`` = 0 gives ``0x00000000``.
- Otherwise ``M = |S|`` and ``h`` is the position of its leading one (0 to
  29). For ``h`` up to 23 the significand is ``M << (23 - h)``, exact. For
  larger ``h`` it is ``M >> (h - 23)``, rounded to nearest with ties to even
  on the dropped bits. A carry out of the rounding gives ``2^23`` and adds one
  to ``h``.
- The FP32 word is the sign of ``S``, the exponent field ``h + emax + 91``
  and the 23 fraction bits of the significand.

The exponent field lies between 93 and 151, so the lane never produces a
subnormal, an infinity or a NaN.

2.4 NaN operands
----------------

If any of the 64 query or key elements of a key's products is NaN, the score of
that key is forced to ``0x8000`` (-128.0) and the status flag ``nan`` is set.

2.5 Scale and score
-------------------

The scale is a BF16 factor per head (register ``SCALE``) that folds in
log2(e)/8 and the dequantization of query and key. Its reset value ``0x3E39``
is log2(e)/8 rounded to BF16.

The FP32 sum ``f`` and the BF16 scale ``b`` are multiplied exactly.

- An operand whose exponent field is 0 is zero, and the score is then 0.
  Exponent field 255 has no special meaning and is taken as a number.
- ``Mf = 2^23 + fraction(f)`` and ``Mb = 2^7 + fraction(b)``, so
  ``M = Mf * Mb`` has 32 bits.
- The exact product is ``M * 2^(ef + eb - 284)``, with ``ef`` and ``eb`` the
  exponent fields. Its sign is the exclusive OR of the two signs.

The product is converted to fixed point with 8 fraction bits. With
``sh = 276 - ef - eb``, the magnitude is ``q = M >> sh`` rounded to nearest
with ties to even on the dropped bits, or ``M << -sh`` when ``sh`` is
negative. A positive result above 32767 saturates to ``0x7FFF`` and a negative
result whose magnitude exceeds 32768 saturates to ``0x8000``. Either sets the
status flag ``saturated``. A negative zero is 0.

The score of an index at or above the length of the head (register ``LENGTH``,
section 4.3) is forced to ``0x8000`` and sets the status flag
``index_range``. Such an index sets only ``index_range``, whatever its key and
query hold. A forced score is not a saturation.

2.6 Exponent table
------------------

``E(d)`` is 2^(d/256) for an 8-bit fraction ``d`` in Q1.15, from a 64-entry
table with linear interpolation. The index is ``i = d[7:2]`` and the weight
``f = d[1:0]``.

``E(d) = T[i] + (((T[i+1] - T[i]) * f) >> 2)``, where
``T[i] = floor(2^15 * 2^(i/64) + 0.5)`` for ``i`` = 0 to 63 and ``T[64]``
= 65536. The result lies between 32768 and 65359. The entries are listed
below, eight to a line, from ``T[0]``.

::

   32768 33125 33486 33850 34219 34591 34968 35349
   35734 36123 36516 36914 37316 37722 38133 38548
   38968 39392 39821 40255 40693 41136 41584 42037
   42495 42958 43425 43898 44376 44859 45348 45842
   46341 46846 47356 47871 48393 48920 49452 49991
   50535 51085 51642 52204 52773 53347 53928 54515
   55109 55709 56316 56929 57549 58176 58809 59449
   60097 60751 61413 62081 62757 63441 64132 64830

2.7 Running maximum and sum
---------------------------

A score ``s`` has integer part ``k = s >>> 8`` (-128 to 127) and fraction
``d = s[7:0]``. Per row the normalizer keeps an integer maximum ``m`` and a
24-bit unsigned sum ``Z`` with 9 integer and 15 fraction bits. For the scores
of a row in issue order:

- The first score sets ``m = k`` and ``Z = E(d)``.
- A later score with ``k > m`` sets ``Z = (Z >> (k - m)) + E(d)`` and
  ``m = k``.
- A later score with ``k <= m`` sets ``Z = Z + (E(d) >> (m - k))``.

A shift of the width of its operand or more gives 0. Every term is below 2, so
``Z`` stays below 512 for 256 scores and never overflows. ``Z`` is at least
32768 (1.0), because the score that set the final maximum added ``E(d)``
unshifted. The row statistics are ``max = m * 256`` (16 bits, score format)
and ``sum = Z``.

2.8 Reciprocal of the sum
-------------------------

The reciprocal is formed from a seed table and one Newton step.

1. ``L`` is the position of the leading one of ``Z`` (15 to 23), and
   ``X = (Z << (23 - L)) >> 8``, 16 bits between 32768 and 65535.
2. The seed is ``Y0 = R[X[14:9]]`` with
   ``R[j] = floor(2^23 / (129 + 2j) + 0.5)``.
3. ``P = X * Y0`` (32 bits), ``D = (2^32 - P) >> 15`` (17 bits) and
   ``Y1 = (Y0 * D) >> 16`` (17 bits).

The seed entries are listed below, eight to a line, from ``R[0]``.

::

   65028 64035 63072 62138 61231 60350 59494 58662
   57852 57065 56299 55554 54828 54120 53431 52759
   52103 51464 50840 50231 49637 49056 48489 47935
   47393 46864 46346 45839 45344 44859 44384 43919
   43464 43019 42582 42154 41734 41323 40920 40525
   40137 39756 39383 39017 38657 38304 37958 37617
   37283 36954 36631 36314 36003 35696 35395 35099
   34808 34521 34239 33962 33689 33421 33157 32897

2.9 Probabilities
-----------------

For each score of the row the normalize pass computes
``t = E(d) >> (m - k)`` (0 when the shift is 16 or more) and the integer
``P2 = t * Y1``. The probability is ``P2 * 2^(-16 - L)``, rounded to BF16,
nearest even.

- ``P2`` = 0 gives ``0x0000``.
- Otherwise ``g`` is the position of the leading one of ``P2``. The 8-bit
  significand is ``P2 >> (g - 7)``, rounded to nearest with ties to even on
  the dropped bits, or ``P2 << (7 - g)`` when ``g`` is below 7. A carry out
  gives 128 and adds one to ``g``.
- The BF16 word is sign 0, the exponent field ``g + 111 - L`` and the 7
  fraction bits of the significand.

3 Operation
===========

3.1 Heads, queries and rows
---------------------------

The operand stream carries heads. A head is its key rows, then its query rows.
A key row is two beats (elements 0 to 31, then 32 to 63), each written to one
half of the key store of both lanes at the token address that the beat
carries. The first key beat of a head is marked ``op_head``. The values of
``SCALE`` and ``LENGTH`` in the cycle in which that beat is accepted at the
port travel with it and become the active scale and length of the core when
it is written, and every row of the head uses the active values. Software must
write the next head's values before that head's first key beat is offered.

The operand port has an input buffer of two beats, and beats are taken from
it in order. A key beat is written only when every query already received has
had all of its indices issued and no index is still in the lanes or the scale
stage. A
key write therefore never meets a key read of the old head, and the active
scale never changes under a score of the old head. A new head costs the key
load (two beats a token) plus the drain of the previous head's last row.

A query row is two beats (elements 0 to 31, then 32 to 63). Rows are numbered
from 0 after a core reset. Row ``r`` uses query register ``r mod 2`` of both
lanes and score buffer ``r mod 4`` (section 3.5). A query beat of row ``r``
is written only when query register ``r mod 2`` holds no row in flight, so
the next query is loaded while the current row is scored and a row change
costs no cycle for rows of 8 indices or more (section 3.4). The ``k``-th
query row received pairs with the ``k``-th row of the pattern stream.

3.2 Pattern beats
-----------------

A pattern beat holds up to seven 8-bit indices in slots 0 to 6, a count and a
row-end flag. The row-end flag marks the beat's last valid index as the last
index of its row, so a beat holds at most one row end. Indices are key token
addresses and may come in any order or repeat.

===============  ============================================================
Bits             Content
===============  ============================================================
``[8s+7:8s]``    index of slot ``s`` (``s`` = 0 to 6)
``[58:56]``      count of valid indices, 1 to 7, slots 0 to count - 1
``[59]``         row end
``[63:60]``      reserved, ignored
===============  ============================================================

A beat with count 0 is discarded whole, its row-end flag included, and sets
the status flag ``pattern_error``. A row holds at most 256 indices. The 256th
index of a row is issued as its last, the indices that follow up to the
pattern's row end are discarded, and ``pattern_error`` is set once for the row,
when its 256th index issues.

3.3 Issue
---------

The pattern walker issues at most one index a cycle, alternately to lane 0 and
lane 1 from the first index after a core reset, across row boundaries and
bubbles alike. Both lanes have the same latency, so scores leave the lanes in
issue order. An index is issued only when:

- its row's query is complete in both lanes,
- for the first index of row ``r``, the normalize pass has read the last word
  of row ``r - 4`` from score buffer ``r mod 4``,
- for the first index of row ``r``, the walker's estimate of the end of pass
  ``r - 2`` (section 3.4) is at most 14 cycles, or 13 for a row of one index.
  The estimate exceeds the real time by at least one cycle, so that pass has
  read its last word by the 13th cycle (the 12th), and row ``r`` writes its
  first word in the same macro 14 cycles (13 cycles) after its first index,
- for every index, the scoring pipeline behind the walker is free, which it
  always is, because nothing behind the walker stalls.

The scoring pipeline from the walker to the score buffer never stalls. Output
back-pressure stops only the normalize pass and the output FIFO, and reaches
the walker only through the buffer occupancy and a stall signal. The stall
signal is high in every cycle in which the pass has a word to read and does
not read it, or a beat waits in the output FIFO behind the output register.

3.4 Pattern acceptance and the latency bound
--------------------------------------------

The first probability of a row leaves the block (``prob_valid`` high) within
32 cycles of the handshake of the pattern beat that holds the row's end (the
beat with the row-end flag, also for a row cut at 256 indices), whenever
``prob_ready`` is high from that handshake to that probability, whatever
back-pressure came before. The count starts at that handshake
because the P·V unit sees nothing earlier.

The walker accepts a pattern beat only when at most two indices will be left in
hand, so the row-end index issues at most 10 cycles after its handshake. A
beat that holds a row end also waits until its row's query is complete, and
until the row end before it has been accounted, three cycles after that
handshake. The
pass drains two scores a cycle, twice the scoring rate, so it keeps ahead of
the scoring whenever a row is at least half as long as the row before it. A
shorter row would wait for the previous row's pass, so the walker holds off a
beat that holds a row end until the passes of the earlier rows and the output
beats ahead of the row will be done in time for the bound.

The walker keeps for each score buffer an estimate of the cycles until the
pass of its latest row reads its last word, and one of the cycles until the
last index in hand issues. Each is loaded when a row-end beat has been
accounted, three cycles after its handshake, and counts down by one in every
cycle in which the stall signal of section 3.3 was low in the cycle before. A
stall of the pass, or a beat stored in the output FIFO, delays every later
pass and output beat by at most one cycle for each such cycle, so the
estimates stay upper bounds after back-pressure. The stall signal comes from
the east region through a register, so in the cycle after a stall cycle an
estimate may be one cycle short. In that cycle the walker takes no beat that
may hold a row end and issues no first index of a row, and the accounting
adds the cycle. A row-end beat is therefore taken only once the FIFO behind
the output register is empty and the pass runs, and with ``prob_ready`` high
from then on no beat waits in the FIFO again. The hold is decided from the waiting beat's row-end flag
and count while ``pat_valid`` is high, so it costs a bubble only when a beat
must be accepted in the cycle after another handshake and a hold is possible.

The cost of the rules is listed below. The cycles a row for short rows hold
for a long run of rows of one length, with both streams offering a beat in
every cycle.

================================================  ===========================
Case                                              Cost
================================================  ===========================
Rows of 8 indices or more, each at least half as  none
long as the row before, beats full except the
last of each row
Rows of fewer than 8 indices, back to back        4.5 + n/2 cycles a row for
                                                  n indices (5.0 for 1 to
                                                  8.0 for 7), because the
                                                  query of row ``r`` is
                                                  written only when
                                                  row ``r - 2`` has left the
                                                  multipliers, about 9
                                                  cycles after its last
                                                  index issues
Row shorter than half the previous row            its end beat waits for the
                                                  previous pass
Row-end beat after back-pressure                  waits until the earlier
                                                  passes and output beats will
                                                  end in time
New head                                          drain of the last row, then
                                                  two operand beats a token
================================================  ===========================

3.5 Score buffer and normalize pass
-----------------------------------

A row uses at most 128 words, so each score macro holds two buffers. Score
buffer ``b`` is half ``b[1]`` (addresses ``128 b[1]`` to ``128 b[1] + 127``) of
bank ``b[0]``, and row ``r`` uses buffer ``r mod 4``. The normalizer writes
two scores to a 32-bit word of the row's buffer, position ``p`` at word
``p / 2``, bits ``[15:0]`` for even ``p`` and ``[31:16]`` for odd ``p``. A
row ending at an even position writes 0 in the upper half of its last word.

When a row's sum is final the reciprocal is formed, and the pass reads the row
back, one word a cycle, computes two probabilities a cycle and packs them into
output beats. Passes run in row order, and up to four finished rows wait for
the pass. Each macro has one port, so a pass read waits while the normalizer
writes the same bank. A buffer is released to the walker when the pass has
read its last word.

3.6 Output
----------

An output beat holds the probabilities of positions ``4b`` to ``4b + 3`` of a
row, position ``4b`` in ``prob_data[15:0]``. ``prob_keep[i]`` is set for each
valid position, and the unused positions of a row's last beat carry 0.
``prob_last`` marks the row's last beat. ``prob_stats`` carries the row's
statistics on every beat of the row, the maximum in bits ``[15:0]`` and the
sum in bits ``[39:16]``.

3.7 Broadcast stage
-------------------

``bcast_out_data`` and ``bcast_out_valid`` in cycle ``t + 1`` equal
``bcast_in_data`` and ``bcast_in_valid`` in cycle ``t``, except that the data
register loads only in cycles where ``bcast_in_valid`` is high and holds its
value otherwise. The valid register is clocked every cycle. Both hold in a
core reset as at any other time, because the bus has no ready and cannot
refuse a beat. The stage shares only the clock with the rest of the block and
takes no part in either reset.

4 Registers
===========

4.1 Map
-------

The registers are 32 bits wide on the AXI4-Lite interface and are listed
below. An access to any other address, or to an address that is not a multiple
of four, completes with response SLVERR, reads 0 and writes nothing.

=========  ==========  ======  ==============  =================================
Offset     Name        Access  Reset           Content
=========  ==========  ======  ==============  =================================
``0x00``   ``SCALE``   RW      ``0x00003E39``  ``[15:0]`` BF16 scale of the next
                                               head, ``[31:16]`` read as 0
``0x04``   ``LENGTH``  RW      ``0x00000100``  ``[8:0]`` number of key tokens of
                                               the next head, ``[31:9]`` read
                                               as 0
``0x08``   ``STATUS``  RW1C    ``0x00000000``  ``[3:0]`` sticky flags, write 1
                                               to clear, ``[31:4]`` read as 0
=========  ==========  ======  ==============  =================================

Writes honor ``s_axi_wstrb`` per byte. ``SCALE`` and ``LENGTH`` are copied
into the core when a head starts (section 3.1), so a write never changes a row
of the head in progress.

4.2 Status flags
----------------

The flags of ``STATUS`` are listed below. A flag is set by the core and
cleared by a write of 1 to its bit. A flag is set before the first probability
of the row that raises it leaves the block, and ``pattern_error`` of a beat
with count 0 is set two cycles after its handshake. A flag raised in the same
cycle as its clear stays set.

=====  =================  =================================================
Bit    Name               Set when
=====  =================  =================================================
0      ``index_range``    an index at or above the active length is scored
1      ``nan``            a NaN element enters a key's products
2      ``saturated``      a score saturates
3      ``pattern_error``  a pattern beat has count 0, or a row exceeds 256
                          indices
=====  =================  =================================================

4.3 Length
----------

The active length bounds the indices of the head's rows. An index ``j`` with
``j >= LENGTH`` is scored as ``0x8000`` and sets ``index_range``. ``LENGTH``
values of 0 and above 256 are stored as written, so 0 makes every index out of
range and values above 256 make none out of range.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below.

===========  =====================================  =========  ============
Clock        Source                                 Period     Uncertainty
                                                               setup, hold
===========  =====================================  =========  ============
``clk``      port ``clk``                           1.176 ns   35 ps, 10 ps
``axi_clk``  clock gate in ``clock_unit``, enabled  2.352 ns   70 ps, 10 ps
             by ``axi_phase``
``clk``      port ``clk`` in mode ``shift``         10 ns      35 ps, 10 ps
===========  =====================================  =========  ============

The tile's clock unit drives ``axi_phase`` high in the core cycle that ends
with an ``axi_clk`` rising edge, and low in the other. The gate passes that
edge, so ``axi_clk`` is edge-aligned with ``clk``, shares its tree above the
gate, and is defined as a generated clock with edges 1, 2 and 5 of ``clk``.
Transfers between ``clk`` and ``axi_clk`` are single-cycle synchronous paths
and need no synchronizer. ``axi_phase`` must toggle in every mode except
shift, where the gate's test enable passes every edge of ``clk``.

5.2 Resets
----------

Each domain has its own active-low reset, ``rst_n`` for the core and
``axi_rst_n`` for the register interface. Each is synchronized on both edges
by two flops on its own clock, so a domain enters and leaves reset on a clock
edge. Every unit registers the synchronized reset once before use. Control
registers take a synchronous reset, because the kit's scan flops have no
asynchronous reset, and the reset is ORed into every clock-gate enable so
that it reaches gated flops, except the broadcast data gate. Datapath
registers and the broadcast stage (section 3.7) have no reset. ``test_mode``
bypasses both synchronizers.

Ready and valid outputs are registers cleared by the same registered reset as
the logic behind them. A port therefore never accepts a transfer while the
logic behind it is in reset, and no output changes between clock edges.
Transfers completed before the outputs fall are accepted and then dropped with
the rest of the domain's state. A beat with count 0 among them may or may not
set ``pattern_error``.

The timing seen at the ports is listed below, counted in rising edges of the
domain's clock after the edge at which the reset input is first sampled. A
waiting pattern beat that holds a row end follows the hold of section 3.4
after a release, as at any other time.

================================================  =========================
Event                                             Edge
================================================  =========================
Ready and valid outputs of the domain low,        at most 4
except ``bcast_out_valid``
Ready outputs high again after release, for a     at most 4 after the edge
waiting beat that holds no row end                at which the input is
                                                  first sampled high
================================================  =========================

``axi_phase`` must keep toggling while ``axi_rst_n`` is low, or the register
interface cannot leave reset.

5.3 A reset of one domain alone
-------------------------------

A core reset alone drops every row in flight, every query, every pattern beat
and every probability not yet sent. The broadcast stage passes its beats as
at any other time. The key
stores keep their contents, but the row format has no start mark, so after a
core reset the unit expects a new head (key rows first) on the operand stream
and the first index of a new row on the pattern stream. The neighbors follow
this contract: the QKV engine restarts with a head, the fetcher restarts with a
row, and the P·V unit drops an open row. ``SCALE``, ``LENGTH``, ``STATUS``
and the active scale and length keep their values.

A register-interface reset alone returns ``SCALE``, ``LENGTH`` and ``STATUS``
to their reset values and drops an AXI transfer in progress. Rows in flight
keep the active scale and length of their head.

5.4 Modes
---------

The modes are listed below.

=========  ===========  ==============  ========================================
Mode       ``scan_en``  ``test_mode``   Use
=========  ===========  ==============  ========================================
``func``   0            0               functional operation at 850 MHz
``shift``  1            1               scan shift at 100 MHz, 16 chains
=========  ===========  ==============  ========================================

Full scan uses 16 chains of equal length within one flop, stitched by
placement, with a lockup latch wherever a chain passes between ``clk`` and
``axi_clk`` registers. No chain ends on a synchronizer's first stage.

6 Pipeline
==========

The pipeline and the cycle of each step are listed in the table below, from
the handshake of a row-end pattern beat to the first probability at the port.
The figures are those of the RTL.

.. include:: latency_table.rst

7 Floorplan
===========

7.1 Outline
-----------

The die is 290.791 x 147.396 um (42,861 um2), and its area must not exceed
42,900 um2. The core runs from (2.052, 2.160) to (288.738, 145.260) um, a
rectangle of 286.686 x 143.100 um, twice as wide as tall, with a margin of
about 2 um. The synthesized cells with the scan flops swapped in take
9,921.8 um2 and the six macros 11,874.2 um2 (4 x 33.25 x 84.0 plus
2 x 8.36 x 42.0), which fill 53% of the core. The flow is given the die and
core as coordinates, not as a utilization, and a later synthesis cannot move
the outline.

The plan estimated about 50,000 standard cells and 7,000 um2 of cell area,
which gave a core of about 267 x 133 um. The block is larger because it is
built with two lanes (``LANES`` = 2). A lane has 32 FP8 multipliers and forms
the 64 products of a key in two halves on consecutive cycles, and it finishes
one key every two cycles. One score per cycle therefore needs two lanes, which
the walker feeds alternately. Each lane is about 24,500 cells. One lane would
give about 47,000 cells, near the first estimate, at half the rate. With two
lanes synthesis gives 72,334 cells, and the placed block of run r08 holds
80,771.

7.2 Regions
-----------

The macros are placed at fixed positions along the north edge of the core and
the ports at fixed spans of the die edges. No unit has a fence or a region, so
the standard cells go where the global placer puts them. The coordinates
below are read from the database of run r10 after macro placement and after
global placement.

The macros are listed below. The key macros are 84.000 um tall and stand flush
with the north edge of the core, from y = 61.248 to 145.248 um. This leaves
a south band from y = 2.160 to 61.248 um (59.088 um) across the whole width.
The pins of a fakeram macro lie along one long side on M4, on its west side
in R0 and on its east side in MY.

=================================  ================  ======  ==================  ===================
Instance                           Master            Orient  x (um)              y (um)
=================================  ================  ======  ==================  ===================
``u_key_store_0/u_half_0/macro``   fakeram7_256x256  MY      19.224 to 52.474    61.248 to 145.248
``u_key_store_0/u_half_1/macro``   fakeram7_256x256  R0      89.600 to 122.850   61.248 to 145.248
``u_key_store_1/u_half_0/macro``   fakeram7_256x256  MY      140.022 to 173.272  61.248 to 145.248
``u_key_store_1/u_half_1/macro``   fakeram7_256x256  R0      210.398 to 243.648  61.248 to 145.248
``u_score_buffer/u_bank_0/macro``  fakeram7_256x32   MY      243.648 to 252.008  103.248 to 145.248
``u_score_buffer/u_bank_1/macro``  fakeram7_256x32   R0      280.378 to 288.738  103.248 to 145.248
=================================  ================  ======  ==================  ===================

Each lane places half 0 of its key store at its west end with the pins east
and half 1 at its east end with the pins west. Both halves thus face a
37.126 um channel between them, where the 512 bits of read data meet their
capture registers and the key write data and addresses reach both macros. The
two score banks face each other across a 28.370 um gap, which holds the row
normalizer and the register interface. The east macro of lane 1 abuts score
bank 0 at x = 243.648 um, and the macro band is closed from x = 210.398 to
252.008 um. Every macro has a halo of 1 um on each side.

The regions from west to east are listed below. A region is bounded by the
macros that it holds, and its contents are those that the placer put there.

=================  ==================  ==============================================
Region             x (um)              Contents
=================  ==================  ==============================================
West strip         2.052 to 19.224     broadcast register bank along the west edge,
                                       operand input and pattern walker, which also
                                       fill the west end of the south band
Lane 0             19.224 to 122.850   key macros of lane 0, key store 0 and part of
                                       lane 0 in the channel from 52.474 to 89.600,
                                       lane 0 in the south band
Broadcast channel  122.850 to 140.022  broadcast output repeaters and clock trunk,
                                       output end of lane 0 at its south end
Lane 1             140.022 to 243.648  key macros of lane 1, key store 1, part of
                                       lane 1 and the scale stage in the channel
                                       from 173.272 to 210.398, lane 1 in the south
                                       band
East region        243.648 to 288.738  score macros, row normalizer and register
                                       interface between them, normalize pass below
                                       them, output stage along the east edge
=================  ==================  ==============================================

Each key channel carries a partial blockage that caps the cell density at 70%
during global placement, so that room is left for the wires that leave the
macro pins. Both are removed before legalization, because the detailed placer
stalls on partial blockages. The blockages are listed below.

=======  ===================  ===================  ===========
Channel  x (um)               y (um)               Density cap
=======  ===================  ===================  ===========
Lane 0   52.474 to 89.600     61.248 to 145.260    70%
Lane 1   173.272 to 210.398   61.248 to 145.260    70%
=======  ===================  ===================  ===========

The placed extent of each unit after global placement is listed below. It is
the placer's result, given as the range that holds the middle 90% of the
unit's cell centers on each axis, with the share of its cell area in each part
of the floorplan. The south band is the full width below y = 61.248 um, and
the other parts are the spans of the macro band above it. A unit split
between two parts has a range that spans both. The broadcast stage's row
comes from the global placement of run r18, and the others from that of
run r10. In run r18 the stage's output inverters stood in the broadcast
channel after global placement and moved to their registers in the tree
step.

========================  ======  ===============  ===============  ===================================
Unit                      Cells   x (um)           y (um)           Cell area by part
========================  ======  ===============  ===============  ===================================
``u_operand_input``       1,893   4.5 to 194.2     11.7 to 137.2    south band 53%, west strip 39%,
                                                                    lane 1 channel 7%
``u_pattern_walker``      1,536   4.3 to 55.3      44.0 to 69.8     south band 73%, west strip 21%,
                                                                    lane 0 channel 5%
``u_key_store_0``         1,059   50.5 to 87.6     52.7 to 104.1    lane 0 channel 76%, south band 24%
``u_dot_lane_0``          24,514  36.0 to 127.2    8.1 to 120.6     south band 78%, lane 0 channel 20%
``u_broadcast_stage``     1,473   4.7 to 133.8     66.1 to 139.7    west strip 91%, broadcast channel
                                                                    7%, lane 0 channel 2%
``u_key_store_1``         1,208   87.7 to 210.9    51.0 to 116.9    lane 1 channel 58%, south band 39%
``u_dot_lane_1``          24,549  141.3 to 244.4   7.7 to 93.7      south band 84%, lane 1 channel 14%
``u_score_scale``         1,873   142.7 to 206.7   76.5 to 143.0    lane 1 channel 91%, east region 4%
``u_row_normalizer``      1,553   254.4 to 271.2   95.5 to 123.6    east region 99%
``u_score_buffer``        209     129.5 to 276.5   74.7 to 128.9    east region 94%, broadcast
                                                                    channel 5%
``u_normalize_pass``      8,453   248.9 to 280.9   28.6 to 96.0     east region 54%, south band 46%
``u_prob_output``         1,622   273.9 to 287.9   10.1 to 73.9     south band 81%, east region 19%
``u_csr``                 270     254.5 to 263.3   134.9 to 144.9   east region 100%
``u_clock_unit``          15      259.2 to 261.9   140.5 to 142.3   east region 100%
========================  ======  ===============  ===============  ===================================

The units follow the data flow from west to east. The broadcast bank is not
on the score path. Its bus enters on the west edge and leaves on the east
edge at the same heights. Each register stands at the west edge beside its
input pin, in three columns, and is held there during global placement. The
input wire toggles with the bus data in every cycle, and the output wire
only when a valid beat loads new data, which at 50% valid and random data is
half as often. The long run across the die is therefore on the output side.
In run r17 the bank stood in the broadcast channel with about 145 um of wire
on either side, and the bus's buffers, repeaters and hold buffers took
4.0 mW of the block's 6.1 mW at idle. The ``clk`` pin sits above the middle
of the broadcast channel, and the trunk reaches both lanes from there.

The scale stage is the exception to the data-flow order.

It lies in the channel of lane 1, between that lane's two key
macros, and not in the east region. It is pulled there by its nets. It shares
69 nets with lane 1, whose last stages lie in the same channel, and the 38 of
the lane 0 result, whose output end the placer moves to the foot of the
broadcast channel at about x = 137 um. It also shares 34 nets with the operand
input, the 16-bit active scale among them, whose registers follow it into the
channel because the scale stage is their only load. Only 18 nets go on to the
row normalizer and 4 to the register interface. The macro band east of the
channel is closed by the east macro of lane 1 and score bank 0, which leaves
the channel as the nearest open space.

The query registers were planned in the south band beside the multipliers.
The placer puts 408 of the 1,032 query registers of lane 0 and 416 of the
1,032 of lane 1 in the channels. At global placement 915 nets join a macro or
cell of the lane 0 channel to a cell of the south band, and 829 for lane 1.

The ports are placed on the die edges as listed below. The extent is the span
of the pin centers along the edge.

=============  ==================================  =====  =====  =====  ====================
Group          Ports                               Count  Edge   Layer  Extent (um)
=============  ==================================  =====  =====  =====  ====================
Stream         ``op_*``, ``pat_*``                 335    west   M4     y 3.228 to 60.156
Broadcast in   ``bcast_in_*``                      513    west   M6     y 62.352 to 144.208
Broadcast out  ``bcast_out_*``                     513    east   M6     y 62.352 to 144.208
Output         ``prob_*``                          111    east   M4     y 3.420 to 60.012
Clock          ``clk``                             1      north  M5     x 131.436
Control        ``s_axi_*``, ``axi_phase``,         135    north  M5     x 244.812 to 287.580
               ``rst_n``, ``axi_rst_n``,
               ``scan_en``, ``test_mode``,
               ``scan_in*``, ``scan_out*``
=============  ==================================  =====  =====  =====  ====================

The stream and output pins lie in the south band on M4, beside the operand
input and the output stage. The broadcast pins lie in the macro band on M6 at
equal heights on both edges, on tracks clear of the M6 power straps, and each
bit runs straight across above the macros. Key read data crosses the south
end of the lane channels on the vertical layers M3, M5 and M7. The control
pins lie above the east region, over the register interface. Signals use M2 to
M7, and M8 and M9 carry only power.

Each broadcast data input has a BUFx2 beside its pin, a few micrometers
from its register's data pin. These 512 buffers switch with the random bus
data in every cycle, and took about 0.15 mW at idle in run r25, but
sign-off requires a buffer at every switching port. Run r26 removed them,
which sign-off failed. The register's output inverter stands beside it,
driven straight from the register, and drives a BUFx6f. One RVT
BUFx4 repeater, at the edge of the lane 1 key macro about half way across,
drives the rest of the wire to the east pin, so each segment is about
140 um of M6. The repeater drives no cell input, so no slew limit applies
at the end of its segment, and it takes about a third less power than a
BUFx6f at the bus's activity. A single BUFx6f over 145 um left more than 500 ps of slew at
the output pins in run r17, where the routes detoured through the south
band on M2 and M3. The bus toggles in every workload, so its drivers count
fully in the idle power. Run r13 had BUFx2 input buffers beside a bank in
the middle, and the repair after global routing added 1,333 repeaters of up
to BUFx16f, which took 2.35 mW at idle. Run r17 had one BUFx6f at each end
of each wire and a repeater on 147 of the 513 input wires.

7.3 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps, with the supply pins on M9. M5 straps over each macro tie to its M4
supply pins. The static drop must stay within 2% per rail at full load, with
6 mW for each 256x256 macro and 1.5 mW for each 256x32 macro.

Each rail joins every M5 strap of its net through a via stack. A stack
that the detailed router leaves in violation with a signal wire is removed
after routing (``flow/eco_vias.tcl``), and that rail is then fed through
its stacks at the straps 5.4 um on either side.

7.4 Clock tree
--------------

``clk`` enters at x = 131.436 um on the north edge, above the broadcast
channel. The farthest register, in the output stage, lies 293 um from the
pin (Manhattan distance). All but 118 of the 8,567 registers are clocked
through one or two clock gates: a unit gate for each lane, the normalizer,
the pass and the output stage, with stage gates below it, or a single gate
for the port, key, broadcast and walker groups. The register interface's
gates sit below the gate of ``axi_clk``. The 118 free registers sit on the
leaves of the ungated tree and are balanced as leaf groups.

The insertion delay is budgeted at the slow corner (SS, 0.63 V, 100 C) from
the floorplan as listed below. Each tree level is an LVT BUFx8 or BUFx12f
driving 30 to 60 um of M5, about 40 ps, and each gate an LVT ICGx4, about
35 ps. The path through two gates is the longest, so it sets the target,
and every other group is delayed to it.

====================================  ======  =============  ===============
Segment of the two-gate path          Levels  Budget (ps)    Run r10 (ps)
====================================  ======  =============  ===============
Root buffer at the pin                1       10             11
Trunk to the lane (about 60 um        2       90             87
down, 70 um across)
Top-tree leaf to the unit gate        1 to 2  80             224
Unit gate                             1       35             23
Unit gate to the stage gate           2       80             82
Stage gate and leaves to registers    3       180            180
Total                                         475            607
====================================  ======  =============  ===============

The run r10 column is the path to lane 0's product registers. It exceeds
the budget above the unit gate, where the balancing pass adds three delay
cells (117 ps) and the leaf buffer drives the gate across 105 um. The delay
cells are there because the target is set late by the query registers: the
tree builder put its own chain of four delay cells (170 ps) on a branch of
the top tree that feeds lane 0's query gate and two operand-input gates, and
the balancing pass removes only chains that feed a single group. The query
registers stand 55 ps after the median and pull the other groups toward
them. Removing shared chains wherever every group below is late is the next
step. Without the 117 ps of balancing cells the path is 490 ps, so that
change alone leaves the median about 15 ps above the budget.

Skew is bounded by the port budgets, which count from the mean arrival of
all registers. Every register on a port path must be within 5% of the clock
period (58.8 ps) of the mean at every corner, and the target leaves 10 ps of
that for routing. On-chip variation derates the launch and capture clock
paths by 5% each way below the point where they part, so a path whose clock
paths part at the root loses about 10% of the insertion delay, 61 ps at the
slow corner. A port path has no common clock path, so every port path pays
this in setup, and each 100 ps of insertion costs about 10 ps of every port
budget. Hold repair covers the internal paths.

The broadcast bank's data registers are clocked 115 ps before the median
arrival at the slow corner, through a branch of their own from the root.
Their inputs reach them straight from their pins, so a bank clocked at the
mean needs hold buffers on every input, and these toggle with the bus data
in every cycle. At the mean, with placement wires, an input missed hold by
78 ps at SS and by 40 ps at FF, where each input pays the 5% derate of
both clock paths, the hold time and 10 ps of uncertainty. The tree step of
run r21's flow put six BUFx2 on each input (3,072 cells). On the global
routes of run r23 the bank stood 121.2 ps before the mean at SS and
79.4 ps before it at FF, and with no added cell the inputs kept 65.5 ps of
hold slack at SS and 25.6 ps at FF. The offset costs as much input setup
slack and output hold slack, and on the same routes the inputs kept
351.6 ps of setup slack at SS and the outputs 65.3 ps of hold slack at
FF. The offset is larger than the
58.8 ps that port registers may stand from the mean, so the bank is listed
as an offset group in the sign-off configuration, and the integration
notes give it to the tile. Aimed 25 ps early through the shared tree, the
bank still came out 17 ps after the mean in run r18. The valid register is
on the free tree and is not clocked early.

The tree above the gates switches in every cycle, at idle too. At the
tree step of run r26 the tree builder's top tree held 114 buffers, which
step 3 removes. The trees of step 3 have 53 buffers and 21 halfway
buffers, and with their delay chains the network above the gates took
0.60 mW at idle on placement wires, against 0.68 mW at the same step of
run r25 and 1.02 mW of run r21's flow. The six SRAM clock pins hang on
the free registers' tree, which reaches them at about the registers'
arrival, so they need 7 delay cells among them instead of 25. The delay
that the early gated groups need sits below their gates where the
enables allow it, where it switches only while the gate is open.

Clock pins must see at most 60 ps of slew at the typical corner. A leaf
buffer drives registers within 40 um, and a gate or macro clock pin gets a
buffer of its own where one leaf would drive it across a lane. A leaf net
that also carries a long branch to another tree buffer slows the edges of
its near registers (run r26: 70.1 ps at TT on a register 29 um from its
leaf, which drove a buffer 41 um away as well), so step 7 gives such a
branch a buffer of its own beside the leaf.

The tree is built in the steps listed below, by ``flow/pre_cts.tcl``,
``flow/clock_balance.tcl``, ``flow/post_cts.tcl``, ``flow/hold_repair.tcl``,
``flow/slow_repair.tcl``, ``flow/shift_hold.tcl``, ``flow/grt_repair.tcl``,
``flow/grt_hold.tcl``, ``flow/grt_shift_hold.tcl``, ``flow/eco_repair.tcl``,
``flow/eco_ports.tcl``, ``flow/eco_tree.tcl``, ``flow/eco_clock.tcl`` and
``flow/eco_vt.tcl``,
around the flow's tree builder, and by ``flow/grt_clock.tcl`` after global
routing.

======  =====================================================================
Step    Action
======  =====================================================================
1       The six SRAM clock pins are disconnected, clock wires are estimated
        on M5 (19 ohm/um) instead of the platform's 51 ohm/um, and the 67
        clock gates become LVT ICGx4. In a gate's group that holds port
        registers, registers more than 80 um from the group's median move
        to 40 um from it, when they are at most 15% of the group. Every gate
        more than 30 um from the mean place of its loads moves there, and
        the moved cells are legalized. The tree builder is given LVT BUFx4f,
        BUFx8 and BUFx12f.
2       The tree builder builds one tree for each clock net, gate outputs
        included, and balances the gated branches against the free one with
        chains of delay buffers.
3       ``clk`` drives a BUFx16f root buffer placed at its pin. Each SRAM
        clock pin gets a buffer of its own at the pin, on the free clock net
        of its unit's gate. Every buffer between the root and the first
        gates, the free registers and the SRAM buffers is then removed, and
        two trees of LVT BUFx4f take their place, one for the 23 first-level
        gates other than the broadcast bank's, and one for the free
        registers and the six SRAM buffers. In each,
        sinks within 20 um of each other share a leaf buffer, and the leaf
        buffers are joined to the root in groups of up to four. The SRAM
        buffers join the free registers' tree beside its leaf buffers, as
        many levels from the root as the registers. The
        broadcast bank's gate gets a branch of its own from the root net,
        LVT BUFx8 at most 50 um apart along the north edge and down to the
        gate. Registers more than 40 um from their leaf buffer get a buffer
        beside them, driven from the nearest clock net below the same gate.
        Where a clock net's loads lie more than 50 um from its driver, a
        buffer halfway to them on each side of the driver (east, west,
        north or south, the side along which the load lies farther) takes
        the loads of that side over, in two passes, an LVT BUFx8 above the
        gates and an LVT BUFx12f below them.
4       The tree builder's delay buffers that drive a single buffer within
        20 um become RVT BUFx4, and the others keep their size. Gates more
        than 30 um from their leaf buffer, or whose clock pin sees more than
        60 ps of slew at the slow corner, get a buffer of their own beside
        the leaf buffer, fed from the leaf's input net. Tree buffers that
        give more than 65 ps at a register, gate or macro clock pin, or more
        than 90 ps at the input of another tree buffer, become LVT BUFx12f.
        Delay chains that feed only late groups are removed against the
        median, and early groups get chains of RVT BUFx4 up to the median.
        The free registers share one chain in front of their tree. A gate's chain goes between its output and its loads,
        ending in an LVT BUFx8, when the gate's enable keeps 100 ps of
        setup slack beyond the chain's delay at the slow corner, and at its
        clock pin otherwise. A leaf's chain goes in front of its leaf
        buffer, and a macro's in front of its SRAM buffer. A macro that
        stands late with no chain of its own takes its clock from the net
        above its buffer's driver, one level earlier. The broadcast bank's
        branch gains or loses RVT BUFx4 at the gate's clock pin, one for
        each 28 ps, so that its registers stand at least 115 ps and at
        most 143 ps before the median. No pass but this one adds or removes delay on
        that branch, and the upsizing of slow buffers is followed by it
        in every round. Two rounds of this balancing follow.
5       The buffering and upsizing of step 4 are repeated and a third round
        of balancing follows. Scan chains are reordered by clock leaf, with
        the two leaves nearest the mean arrival at the chain's ends, because
        a chain's first and last flops are port registers. Port registers
        outside the broadcast bank, those of the scan ports among them,
        more than 30 ps after the mean
        arrival at the slow corner, or more than 40 ps before it, move to the
        nearest clock net within 30 um in their own gate domain whose
        registers are clocked within 15 ps of the mean, or else within
        30 ps, at most four to a net. Setup is then repaired.
6       Hold is repaired in a session of the fast corner alone, then setup
        and hold in a session of the slow corner alone. A third session
        repairs the hold of input port paths in mode ``shift``, with both
        corners loaded, since that mode has a single clock. It repairs only
        the paths from the resets, the scan inputs and the register
        interface's ports, which mode ``func`` does not time against
        ``clk``, and it holds ``scan_en`` and ``test_mode`` at 1 on their
        loads rather than on the ports, because the flow's timer otherwise
        disables every clock gate's CLK to GCLK arc in that mode.
7       After global routing, a clock net driven by a tree buffer, on
        which a register or gate clock pin sees 58 ps or more at the slow
        corner, passes its tree buffers farther than 20 um from its driver
        to a BUFx12f beside the driver. Then the upsizing and two rounds of the balancing
        of step 4 and the port register pass of step 5 run again on
        global-route parasitics, each change routed before timing is
        updated, and the block is routed again. Between the balancing and
        the port register pass, and again on the last full route, the
        broadcast bank's branch loses delay cells, one at a time, while the
        worst hold
        slack of its inputs is more than 28 ps below that of its outputs,
        because its offset is set from the median register arrival and its
        ports time from the mean. Port registers outside the
        broadcast bank more than 45 ps from the mean on those routes then
        move once more. Slew and capacitance are
        then repaired to a 30% margin with BUFx6f and smaller, then setup to a margin of 25 ps and
        hold on global-route parasitics, keeping 20 ps of setup slack, with
        ``axi_clk``'s paths left out of hold repair. A session of the fast corner alone then repairs the
        hold of ``axi_clk``'s paths on the same parasitics, and a session in
        mode ``shift`` the hold of input port paths. The global router gets
        95% of M6's capacity, against 75% of the other layers.
8       On the routed database, when the ECO sessions are enabled
        (``ECO_CORNERS``), in a session of the fast corner alone,
        clock buffers that give more than 50 ps of slew become LVT BUFx16f,
        and port registers more than 38 ps after the mean arrival at the
        fast corner move to the nearest clock net of their own gate domain
        whose registers are clocked near the mean, together with the hold
        buffers in front of their data pin. Hold is then repaired at the fast corner, and setup
        and hold in a session of the slow corner alone.
9       On the extracted routed database with both corners loaded, each
        port register outside the broadcast bank more than 45 ps before
        the mean arrival at the slow corner gets a chain of RVT BUFx4 at
        its clock pin, the offset divided by 35 ps and rounded, less any
        buffer that its worst hold slack does not cover at 35 ps a buffer
        with 20 ps to spare. A register whose clock pin sees 66 ps or more
        at the slow corner, which is about 60 ps at TT after step 10,
        joins the nearest leaf of its own clock gate whose buffer lies
        within 12 um and whose registers are clocked from 75 ps before to
        25 ps after it, at most three on a leaf, where its launch and
        capture slacks cover the shift with 10 ps to spare. The other
        slow registers of a leaf move to a second buffer of the leaf's
        master, fed from the leaf's input net. A leaf buffer left
        without a load is removed. Each new cell is placed on the free
        sites within 4 um of its aim where every signal pin keeps a free
        M2 track, with every other cell locked. The changed nets lose
        their wires and alone keep their global-route guides, the router
        makes two passes, and a short, a violation on a changed net or a
        new cell, or an unrouted net fails the stage. ``ECO_TREE=0``
        leaves the step out.
10      Last, on the extracted routed database with both corners loaded,
        the clock buffers and gates on the path to any port register more
        than 45 ps after the mean arrival at the slow corner take the next
        faster threshold voltage, each only when every register behind it
        stands at least 10 ps after the mean, and so does the driver of
        any clock pin above 290 ps of slew and the leaf of any register
        whose clock pin sees more than 62 ps. Then
        data cells on every path of ``clk`` within 5 ps of a setup miss at
        the slow corner take the next faster threshold voltage, the
        slowest stage first, and on every path within 3 ps of a hold miss
        at the fast corner the next slower one, or the capture register
        either, or one of the three clock buffers nearest each register
        below its gate (slower at the launch register, faster at the
        capture register). Last, the driver of any data pin within 3% of its slew
        limit at the slow corner (310 ps for the cells, 220 ps for the
        SRAM views) takes the next faster threshold voltage, one step at a
        time while the pin gains and while the hold of every path through
        the driver, of any clock, keeps its value or 3 ps. A swap stands only where its endpoint gains and the worst
        slack of the other checks stays at or above the lower of its
        value before and its margin. The cells keep their place and pins,
        so no wire changes.
======  =====================================================================

Hold is not repaired with both corners loaded on ``axi_clk``'s paths,
because that clock then takes the slow corner's latency down to its gate at
the fast corner too, which made up a hold miss of 244 ps on the register
interface's read data. The flow reads ``constraints/flow.sdc``, the
functional constraints without case analysis on ``scan_en`` and
``test_mode``, so that both nets are buffered and the shift paths repaired.

The tree step moves each gate to about the centre of its registers'
bounding box and builds the gate's tree from there. The operand port's entry gates
clock 267 registers along the west edge and 25 scale and length registers
beside the register interface. Before step 1 moved those 25, the gates stood
about 95 um from most of their registers, and on global routes the entry
registers stood up to 139 ps after the mean at the slow corner (trial r16).
Balancing on the placement estimate alone left 55 port registers beyond the
limit on global routes in run r14, which is why step 7 balances again on
them.

The SRAMs are clocked with their capture registers and not with the gates.
On the tree builder's macro tree they were clocked 100 to 300 ps earlier than
the registers that take their read data, which left a hold miss on every
read-data bit of the key macros.

The tree of run r13 at each corner, with wires estimated after the tree step,
is listed below.

=======  ==========  ==========  ==========  ==============  ===============
Corner   Median      5% to 95%   Mean        Port registers  Clock pins
         (ps)        (ps)        (ps)        from the mean   above 60 ps
=======  ==========  ==========  ==========  ==============  ===============
SS       535         512 to 579  539         +43.2 ps        4 (1)
TT       390         372 to 423  395         -31.2 ps        0
FF       309         292 to 336  313         -30.7 ps        0
=======  ==========  ==========  ==========  ==============  ===============

(1) The clock pins of the four key macros, at 77 to 78 ps. Every register's
clock pin is within 60 ps at each corner.

In run r11 the buffers of step 5 stood at their gates and were fed from the
leaf's input net, so the net of one delay buffer above the key store and
operand gates ran 268 um across the lane once routed. The buffers now stand
beside the leaf buffer. On run r13's routed wires 14 operand entry registers
stood up to 134 ps after the mean, behind nets of 58 to 145 um that the
estimate of the tree step took as straight M5 wires, which is why long
clock nets are now split before balancing. The routed figures are in the
sign-off run.


8 Power
=======

Standard-cell power at idle must stay within 15% of full load and at half load
within 60%, with the broadcast bus at 50% valid in all three workloads. Clocks
are gated in two levels, a unit gate for each lane, the normalizer, the pass,
the query registers and the broadcast data, and stage gates below them
enabled by registered valids. Port data registers are gated by their port's
valid, and the register interface by its access handshake. At least 90% of
flops sit behind a gate. Macros see ``ce_in`` low when unused, no counter runs
freely, and datapath registers hold their values when their stage is empty.
SLVT cells stay within 32% of all cells.

9 Verification
==============

The reference model ``model/attention_model.py`` implements section 2 and
writes each case in ``tests/cases/`` with its expected outputs. The
self-checking testbench ``tb/attention_score_tb.sv`` runs the cases listed in
``doc/interface.rst`` section 7. The workload ``test=full_load`` prints
``FIGURE scores_per_kcycle``, the indices of the scoring phase per 1,000
cycles, measured at the pattern port: the indices of all beats of the scoring
phase except the last, over the cycles from the handshake of its first beat
to that of its last beat. It also prints the whole-run figure, probabilities
per 1,000 cycles from reset to the last probability, beside it. Rows that
keep the half rule cost no cycle (section 3.4), so in ``test=full_load`` and
in both cases of ``test=half_rule`` the cycles of the scoring phase must
equal its indices, which is a figure of exactly 1,000.

Line and branch coverage of the RTL over all runs is 99.75% and 99.34%, with
nothing excluded. The lines not reached are two leading-one cases of the
reciprocal's normalization (``rtl/reciprocal.v``), which need a row sum of
128 or more, and no case reaches one, and the test-mode bypass of ``rtl/reset_sync.v``, which only scan
tests use. Coverage runs in every continuous-integration build.

9.1 Surviving mutants
---------------------

The mutant check of the sign-off leaves two control mutants that no testbench
run catches. Mutant 91 was simulated in Icarus Verilog beside the unmutated
RTL, with the same stimulus and every output compared in every cycle. For
mutant 107 the walker was checked with PDR proofs on ``rtl/pattern_walker.v``
alone (``make proof``). The two are listed below.

======  ====================================  ================================
Mutant  Change                                First port difference
======  ====================================  ================================
91      reset term of the read capture gate   ``prob_stats[15:8]`` with
        enable of ``u_key_store_1``           ``prob_valid`` low, after the
        (``rtl/key_store.v``) stuck at 0      core reset of sequence A
107     ``issue_over`` of                     ``pat_ready`` up to two cycles
        ``u_pattern_walker``                  early, in the first cycle after a
        (``rtl/pattern_walker.v``) stuck at   pass stall that covered both
        0                                     accounting cycles of a row end
======  ====================================  ================================

Mutant 91 keeps lane 1's key capture register from loading in the cycles of
a core reset. Because the reset opens every clock gate (section 5.2), lane 1,
the scale stage, the normalizer recurrence, the row entries and the
probability port register load in each reset cycle, so the capture
register's value reaches ``prob_stats`` after about 13 reset cycles and
stays there until the next row ends. The operand port registers also load
``op_data`` in each reset cycle, and it becomes the query of lane 1 during
the reset. Sequence A is the shortest found.

1. Both domains are reset at power-on, and ``SCALE`` and ``LENGTH`` keep
   their reset values.
2. The operand stream carries token 0 half 0 with ``op_head`` (every element
   ``0x38``), token 1 half 0 and half 1 (``0x40``), one query row (``0x38``)
   and the first key beat of a new head, token 0 half 0 with ``op_head``
   (``0x00``).
3. The pattern stream carries one beat of two indices, both 1, with the row
   end. Lane 1 reads token 1, and the new head's key beat is written after
   the row has been issued.
4. After the row's probability beat has been taken, ``op_data`` is held at
   ``0x48`` in every element with ``op_valid`` low, and ``rst_n`` is held low
   for 16 cycles.

The mutant then shows a row maximum of ``0x5C`` in ``prob_stats[15:8]``. The
unmutated value comes from the key macro's read output after an idle cycle.
If that output holds its last value, here the old low half of token 0 read
by the new head's write, the unmutated design shows ``0x2E`` from the third
cycle after ``rst_n`` rises. If it goes to zero, the unmutated design shows
``0x17``, and the two differ from the cycle in which ``rst_n`` rises. The
kit's macro model drives X after an idle cycle, so with that model the
unmutated value is undefined. ``prob_valid`` stays low in both designs, and
the testbench reads a beat only while ``prob_valid`` is high.

Mutant 107 removes the over-limit term from the walker's issue check
(section 3.4), which leaves only the 4-bit room compare, and that compare
wraps above 15. The proofs show that ``issue_wait`` never exceeds 13 once a
core reset has acted, and never exceeds ``ISSUE_LIMIT`` (11) while the stall
signal stays low, with a lawful pattern stream (``doc/interface.rst``,
section 2) and the buffer flags, the stall, the query count, the length and
the core reset left free. A row end whose two accounting cycles both follow
a stall cycle subtracts nothing for them, so ``issue_wait`` reaches 12 or 13
only then. In the first cycle after the stall, with ``stall_q`` low and
``issue_wait`` still at 12 or 13, the room compare wraps, and the mutant can
take a waiting row-end beat up to two cycles before the unmutated walker
does. The row's last index can then issue up to two cycles later than the
walker's issue limit allows, against two cycles of margin in the latency
table. No testbench run reaches the case. With the stall free, the proof
fails for a bound of 12 (``issue_wait`` reaches 13) and for a bound of 10.

The testbench does not run sequence A.

10 RTL Freeze
=============

The RTL is frozen at commit 9493a47. That change mended four defects, each
shown by a failing testbench test (run record ``runs/r28_mend.rst``): the
broadcast stage lost its beats in a core reset, rows under the half rule
cost up to 14 cycles, the latency bound failed after back-pressure, and the
first row after a core reset missed it. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit and in the run record that follows it.
