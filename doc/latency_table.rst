.. ----------------------------------------------------------------------------
.. latency_table.rst  Cycle budget from row-end handshake to probability
.. ----------------------------------------------------------------------------

======================================================  ==================  ======  =====
Step                                                    Unit                Cycles  Total
======================================================  ==================  ======  =====
Pattern register, skid and unpacking to the issue of    ``pattern_walker``  10      10
the row-end index, worst slot
Key macro read and capture                              ``key_store``       2       12
Query exponents, product exponents and their maximum,   ``dot_lane``        1       13
half A products
Half B products, half A alignment and compression       ``dot_lane``        1       14
Half B alignment and compression, half A tree           ``dot_lane``        1       15
Half B tree merged with half A                          ``dot_lane``        1       16
Carry-propagate add and leading-zero count              ``dot_lane``        1       17
Normalize and round bit                                 ``dot_lane``        1       18
Rounding and lane output register                       ``dot_lane``        1       19
Scale product, fixed-point conversion and saturation    ``score_scale``     2       21
Exponent term, then max and sum recurrence, last word   ``row_normalizer``  2       23
written
First read, 2^(score - max), product with the           ``normalize_pass``  6       29
reciprocal, BF16 rounding, packing
Output register                                         ``prob_output``     1       30
======================================================  ==================  ======  =====

The walker figure is a bound. It holds off a row-end beat whose row would
otherwise wait for an earlier pass, so that the total stays within 32 cycles.
The reciprocal (leading one and normalize, seed table, Newton step, 4 cycles)
runs beside the first reads of the pass.
