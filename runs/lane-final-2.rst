lane-final-2
============

With its parasitics read in full (`lane-final-1 <lane-final-1.rst>`_), the
routed lane missed hold at the fast corner on 16 SRAM inputs:

::

   u_weight.u_table.u_macro/A_DIN[10]     1.366    1.302   -0.063 (VIOLATED)
   u_bank0.u_imag.u_macro/B_DIN[10]       1.272    1.224   -0.048 (VIOLATED)

Global routing had left every one of them at least 0.08 ns clear. Extraction
lowered the tree's latency (1.62 to 2.21 ns at the slow corner, against 1.90
to 2.36 ns estimated), and it moved the SRAMs' clock pins and the gated
branches against the ungated tree by up to 0.11 ns. The delay at the SRAM
inputs now aims at 0.25 ns of hold slack, since those pins have 0.8 ns of
setup slack to give, and the pass runs again after global routing. That left
one miss, between a gated branch and the ungated tree:

::

   u_spread.active_last_reg/CLK (clock gate branch)             0.707
   finish[0]_reg/CLK (ungated tree)                             0.964
   finish[0]_reg/D                               0.918    0.908   -0.010

The lane's hold margin for repair is now 0.15 ns, which covers the shift
that extraction showed. It cost 224 more hold cells and 0.008 ns of setup.

==================================  ==========  ==========  ==========
Figure                              0.08 ns,    0.08 ns,    0.15 ns,
                                    pins 0.08   pins 0.25   pins 0.25
==================================  ==========  ==========  ==========
delay cells at SRAM inputs          236         612         607
other hold cells                    229         273         497
setup WNS, slow (ns)                +0.735      +0.726      +0.718
hold WNS, fast (ns)                 -0.063      -0.010      +0.060
hold WNS, slow (ns)                 -0.068      +0.112      +0.268
hold TNS, fast (ns)                 -0.434      -0.010      0.000
==================================  ==========  ==========  ==========

The figures are from the final database with extracted parasitics, in func
with scan_en held at 0. Scan shift is timed in the flow through the func
constraints with scan_en free, and hold on the shift paths is repaired there.
