.. ----------------------------------------------------------------------------
.. r05_power_and_scan.rst  Power ratios and scan flush on the placement
.. ----------------------------------------------------------------------------

=============================================
Run r05: Power Ratios and Scan Flush (Placed)
=============================================

The project's own power-ratio check and scan flush ran on the placed
database of the r02 flow (``3_3_place_gp`` for power, ``3_5_place_dp`` for
scan), before the clock tree.

Power
=====

``make power`` writes the netlist of the database, simulates it in Verilator
with zero-delay models built from the typical Liberty functions, through a
harness (``tb/power_harness.sv``) that wraps the unchanged testbench and
records the activity, and reports power at the typical corner in OpenROAD
with wires estimated from placement. All three runs pass the testbench on
the netlist. Every net driver and input port is annotated (74,838 of 265,996
pins, 99.7% of pins on annotated nets), and the broadcast input runs at 50%
valid in all three. Full and half load are averaged over the scoring phase
(657.972 to 5501.916 ns and 657.972 to 10494.036 ns), idle from reset release
to the end (19.404 to 2389.044 ns).

The power by group is listed below, in mW.

===========================  =========  =========  ======
Group                        full_load  half_load  idle
===========================  =========  =========  ======
broadcast stage              0.691      0.694      0.690
clock gates (no tree yet)    0.528      0.339      0.013
ungated flops (113)          0.142      0.131      0.119
rest of the logic            21.451     12.083     1.623
leakage                      0.032      0.033      0.048
standard cells               22.844     13.280     2.494
macros (not in the ratios)   14.564     14.531     14.498
===========================  =========  =========  ======

::

   idle         / full_load    10.9%   limit  15.0%   pass
   half_load    / full_load    58.1%   limit  60.0%   pass
   power_ratio: PASS

Full load is 22.8 mW of standard cells, above the plan's estimate of 15 to
20 mW, so the idle budget of the plan (1.5 mW of broadcast stage and 0.3 mW
beyond it) is revised to 15% of 22.8 mW, 3.4 mW. Idle spends 2.5 mW: the
broadcast stage 0.69 mW, and about 1.4 mW of the rest in the input buffers
and wires of ``bcast_in_data``, because the testbench drives new random data
every cycle, valid or not. Half load has less than 2 points of margin. The
clock tree, which is not built in this run, will add to all three loads, and
most to full load, so the ratios must be measured again on the final
netlist. The macros' figures come from their typical-only Liberty view and
are estimates.

Scan
====

``make scan-flush`` traces each chain in the database from ``scan_in`` to
``scan_out`` and shifts a pseudo-random sequence through all 16 chains in
Icarus, in mode ``shift`` at 100 MHz, for three chain lengths:

::

   chains 0, 1, 3, 4, 6, 8, 9, 11, 12, 14: 535 flops, inverting
   chains 2, 5, 7, 10, 13, 15: 536 flops, not inverting
   8,566 flops on chains, one lockup latch (chain 15)
   scan_flush: PASS

``make scan-flush-selftest`` swaps two scan inputs of chain 9 in the written
netlist and expects exactly that chain to fail, which it did (549 errors in
1,081 bits).

Not checked
===========

Neither check has run on a database with a clock tree or on the final
netlist with its parasitics.
