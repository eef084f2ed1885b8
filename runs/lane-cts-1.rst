lane-cts-1
==========

The first clock tree of the lane, on chains stitched in strips of rows by
location alone. The tree met its fanout limit of 8 with 987 buffers, at a
latency of 1.81 to 2.36 ns at the slow corner. Setup repair after the tree
left +0.058 ns, but hold repair at both corners inserted 553 delay cells, and
global routing then read the forward-and-add path of the hazard unit at
-0.385 ns. Repair on the global routes stopped at -0.091 ns:

::

   u_bank0.u_hazard.older_sum[3]_reg/Q (sg13g2_sdfrbpq_1)    0.332    2.487
   hold10878/X (sg13g2_dlygate4sd3_1)                        0.676    3.162
   _62199_/Y (sg13g2_nand2_1)                                0.079    3.241
   hold10879/X (sg13g2_dlygate4sd3_1)                        0.628    3.869
   ...                                                   4 more delay cells
   u_bank0.u_hazard.newer_sum[24]_reg/D                             10.319
   slack (VIOLATED)                                                 -0.091

Six delay cells, 4.0 ns in all, lay on a path that had 1.19 ns of hold slack
at the slow corner before repair. The net after older_sum[3]_reg/Q also fed
the scan input of newer_sum[4]_reg, a register on another clock gate's
branch. The chains crossed from one gated branch to another on 973 of their
2,535 shift paths, and hold repair buffered such nets at their drivers, so
the delay also landed on the functional loads.

The chains now visit the registers of one clock gate's branch together. The
same run then crossed branches on 60 shift paths (`lane-cts-2
<lane-cts-2.rst>`_).

==================================  ========  ========
Figure                              Before    After
==================================  ========  ========
shift paths across gated branches   973       60
hold cells after the tree           553       345
WNS at global route, slow (ns)      -0.091    -0.013
TNS at global route, slow (ns)      -0.091    -0.013
==================================  ========  ========
