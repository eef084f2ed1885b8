top-cts-2
=========

The top at STAGE_DEPTH 2 (17,730 cells placed, spine 138.3 um from its cut),
with the four lanes from their routed views. The lane's Liberty gives a
clock insertion of 1.39 to 2.14 ns at the slow corner, and the tree builder
balanced the top's registers against it: the lanes' clock pins were reached
at 2.21 to 2.35 ns and the top's registers at 3.92 to 5.26 ns (mean 4.24 ns).
Setup repair stopped at -1.101 ns, and hold repair inserted 1,490 delay cells:

::

   u_smp_in.u_head_gate.u_cell/GCLK (sg13g2_slgcp_1)              3.663
   head_data[92]_reg/CLK                                          4.200
   ...
   place9629/X (sg13g2_buf_2)                      0.483  0.497  10.916
   _13020_/Y (sg13g2_nor2_1)                       1.607  1.700  12.616
   u_smp_in.u_spill_gate.u_cell/GATE                             12.714
   slack (VIOLATED)                                              -1.101

The four worst endpoints are clock gate enables. A gated branch of the top
holds 96 to 144 registers spread over the strip and down the spine, so the
tree behind each gate is 0.6 to 1.0 ns deep, and the enable, launched from
registers at the bottom of such a tree, must reach the gate that much
earlier. The builder also moves each gate to a point of the root's tree, so
placing the gates among their registers beforehand changed nothing.

Of the settings tried on this placement (all with cluster size 8, at the
slow corner, before repair):

==============================  ========  ===========  =========  ========
Buffers, diameter, distance     Cells     Latency      Skew (ns)  WNS (ns)
                                          (ns)
==============================  ========  ===========  =========  ========
sg13g2_buf_4, 60 um, 200 um     2,625     4.82-6.53    1.71       -1.275
sg13g2_buf_8, 60 um, 200 um     2,592     3.99-5.45    1.46       -0.923
sg13g2_buf_8, 60 um, 200 um,    2,481     2.52-6.10    3.58       -1.649
without the lanes' insertion
sg13g2_buf_8, 150 um, 400 um    2,055     3.95-5.30    1.34       -0.914
==============================  ========  ===========  =========  ========

The flow keeps the last. Global routing of that tree did not converge
(`top-grt-1 <top-grt-1.rst>`_).
