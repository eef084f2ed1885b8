lane-cts-2
==========

With the chains kept within gated branches (`lane-cts-1 <lane-cts-1.rst>`_),
global routing still ended at -0.013 ns, again on the hazard unit, with three
delay cells right after older_sum[0]_reg. The hold report before repair
named the cause:

::

   u_bank0.u_hazard.older_sum[0]_reg/Q        0.34    2.23
   ...                                   7 more cells
   u_bank0.u_real.u_macro/B_DIN[1]                    3.03
   u_bank0.u_real.u_macro/B_CLK                       2.39
   library hold time                          0.91    3.30
   slack (VIOLATED)                                  -0.27

The SRAMs want up to 0.91 ns of hold on their write port at the slow corner,
and their clock pins sit 0.3 to 0.5 ns later than the registers. The write
data of port B is the sum that also goes to newer_sum, so hold repair fixed
B_DIN on the logic that it shares with the one-cycle forward-and-add path.
The 204 SRAM input pins that were short of hold all had at least 0.8 ns of
setup slack.

A pass ahead of hold repair now puts delay cells (sg13g2_dlygate4sd3_1)
right at each SRAM input that is short of hold, sized by the cell's delay at
the slow and then the fast corner, and hold repair covers only the rest. The
same pass runs again on the global-route parasitics.

==============================  ========  ========
Figure                          Before    After
==============================  ========  ========
delay cells at SRAM inputs      0         236
other hold cells                345       175
WNS at global route, slow (ns)  -0.013    +0.453
TNS at global route, slow (ns)  -0.013    0.000
hold at global route, fast      +0.059    +0.080
==============================  ========  ========
