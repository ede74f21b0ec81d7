.. ----------------------------------------------------------------------------
.. r04_global_route.rst  Global route of the r02 placement
.. ----------------------------------------------------------------------------

==============================================
Run r04: Global Route of the First Placement
==============================================

The r02 placement after legalization (``3_5_place_dp``, before the clock
tree) was routed globally with the platform's layer adjustment of 0.25 on M2
to M7, to measure the wiring across the lane channels and over the key
macros that the plan was changed for. The crossing counts come from the
route guides (``scripts/channel_usage.tcl``).

Result
======

The router needed 13 extra iterations and then left no overflow on any
layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              798582        286095           35.83%             0 /  0 /  0
   M3             1067115        402321           37.70%             0 /  0 /  0
   M4              821857        195700           23.81%             0 /  0 /  0
   M5              901139        170388           18.91%             0 /  0 /  0
   M6              698075        222918           31.93%             0 /  0 /  0
   M7              702456         39784            5.66%             0 /  0 /  0
   Total          4989224       1317206           26.40%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 900120 um

The nets that cross the south end of each lane channel, on the vertical
layers, are listed below against the tracks of the channel (37.1 um wide on
the scaled core).

=====  ===================  ===================  ===================  =====
Lane   M3 nets / tracks     M5 nets / tracks     M7 nets / tracks     Total
=====  ===================  ===================  ===================  =====
0      625 / 1,031          354 / 773            100 / 580            1,079
1      675 / 1,031          474 / 773            144 / 580            1,293
=====  ===================  ===================  ===================  =====

M6 above the key macros carries 415 to 562 nets against 1,312 tracks across
each macro, most of them the broadcast bits.

Diagnosis
=========

About 1,100 to 1,300 nets cross each channel mouth rather than the planned
800, because the placer put part of each lane's product and exponent stages
into the channel beside the capture registers (``runs/images/r02_placed.png``).
They fit in 45% to 55% of the vertical tracks, so the query registers stay in
the south band and no further fix was made. Clock nets were not routed in
this run.
