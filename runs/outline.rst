.. ----------------------------------------------------------------------------
.. outline.rst  Die outline from the synthesized area
.. ----------------------------------------------------------------------------

=================
Outline (Run r08)
=================

The outline goal is the core that the synthesized cells and the six macros
fill to 53% in a rectangle twice as wide as tall. The figures below are from
the floorplan step of run r08 (commit 55ddfe6), after the scan flops were
swapped in.

=====================================  ================
Figure                                 Value
=====================================  ================
Synthesized cells and macros           21,796.1 um2
Macros (4 x 33.25 x 84.0, 2 x 8.36 x   11,874.2 um2
42.0)
Standard cells                         9,921.8 um2
Core at 53% utilization                41,024.8 um2
Core                                   286.7 x 143.1 um
Die, with a 2 um margin                290.8 x 147.4 um
=====================================  ================

The floorplan log reads:

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 290.791 147.396 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 288.738 145.260 ) um
   [INFO IFP-0102] Core area:                        41024.767 um^2
   [INFO IFP-0103] Total instances area:             21796.061 um^2
   [INFO IFP-0104] Effective utilization:                0.531

The core is the one that ``doc/specification.rst`` section 7.1 derives from
the first synthesis, to within a row, so the outline stands as specified.
