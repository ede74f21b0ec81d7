.. ----------------------------------------------------------------------------
.. r03_clock_tree_probes.rst  First clock trees on the r02 placement
.. ----------------------------------------------------------------------------

===================================
Run r03: First Clock Tree Probes
===================================

The first full pass (r03a) took the r02 placement into the flow's clock tree
step with the tree builder's defaults and timing repair after it. Repair
stopped making progress on hold, so the run was stopped, and the tree was
built again three times on the same placement with only the tree builder's
options changed, each reported at both corners with wires estimated from
placement.

Cause
=====

Every flop but about 110 sits behind a clock gate, and most behind two (a
unit gate, then a stage gate). The tree builder treats the gates as macros,
builds a tree for each gate output, and then balances the branches by
inserting delay buffers. It put 133 of them on the trunk of the ungated
registers and 12 in front of the AXI gate:

::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 133 delay buffers
    314.97  883.75 latency
            568.78 skew

The free registers, which hold each unit's registered reset and drive the
gate enables, then clocked 500 ps after the gates that they enable, and
``axi_clk`` arrived 760 ps after the status flags that the register
interface reads:

::

   Startpoint: u_csr/flags[3]  (clk)
   Endpoint:   u_csr/read_value[3]  (axi_clk)
     ... 12 delay buffers in front of u_clock_unit/u_axi_gate/icg ...
   worst slack min -768.11

Probes
======

The probes and their figures are listed below (``-delay_buffer_derate 0``
and ``-balance_levels`` changed nothing in this version of the tree
builder).

========================================  =========  =========  ========  =========
Tree builder options                      Latency    Skew       Setup     Hold
                                          (ps)       (ps)       WNS (ps)  WNS (ps)
========================================  =========  =========  ========  =========
flow defaults (r03a)                      315-884    569        -205.7    -768.1
``-delay_buffer_derate 0``                315-884    569        -205.7    -768.1
``-balance_levels``                       315-884    569        -205.7    -768.1
``-clk_nets`` with every gate output      141-793    652        -198.3    -273.8
========================================  =========  =========  ========  =========

With every gate output named, no delay chains are built and the hold misses
fall to 274 ps, but the skew is still 652 ps, from the SRAM clock pins on
the trunk (141 ps) to the double-gated lane stages (793 ps). The flow now
builds the tree that way (``flow/cts_nets.tcl``) and bounds hold repair, so
that the first full pass reaches routing and its misses are measured there.

Not done
========

The skew itself is not fixed. It needs a clock plan of the floorplan's own:
the trunk down the broadcast channel, the gates placed beside it at one
depth, the SRAM clock pins hung on the register tree after the tree is
built, and the gate cells sized for their loads.
