lane-place-2
============

With scan_en buffered (see `lane-place-1 <lane-place-1.rst>`_), the lane
placed at +0.920 ns, but ten SRAM input pins were still over their slew
limit after detailed placement:

::

   u_weight.u_table.u_macro/A_BM[24]       0.60    0.84   -0.25 (VIOLATED)
   ...
   u_bank1.u_real.u_macro/B_DIN[15]        0.60    0.60   -0.01 (VIOLATED)

The SRAMs allow 0.595 ns at their inputs, well under the cells' 2.5 ns.
Each byte strobe of the kernel table drives eight A_BM pins spread along the
macro's edge. ``repair_design`` works on the global placement, and legalization
then moved the drivers and lengthened the nets just enough to miss the
limit.

The repair now works to a 20% margin on slew and capacitance
(``repair_design -slew_margin 20 -cap_margin 20``), which cost 31 buffers.
That run is lane-place-3 in the table.

==========================  =======  =======
Figure                      Before   After
==========================  =======  =======
WNS at slow (ns)            +0.920   +0.890
TNS (ns)                    0.000    0.000
max slew violations         10       0
cells placed                34,316   34,347
==========================  =======  =======

Not yet judged: hold is not repaired before the clock tree. At the slow
corner the SRAMs' B_BM and B_ADDR pins need 0.89 ns of hold, so the worst
hold slack is -0.422 ns with ideal clocks.

The worst setup path is an SRAM read, with no logic between the macro and
its capture register:

::

   u_bank0.u_imag.u_macro/A_DOUT[3]        6.963    6.963
   wire10743/X (sg13g2_buf_4)              0.228    7.191
   even_read_imag[3]_reg/D                          7.202
   library setup time                     -0.347
   slack (MET)                                      0.890
