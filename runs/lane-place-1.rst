lane-place-1
============

The first placement of the lane's RTL. Synthesis gave 34,791 cells
(6,381 of them ABC buffers, removed at the floorplan), and the outline was
derived at 1420.80 x 1485.54 um. Placement ended with positive slack, but the
worst path was wrong in a way that would not have lasted:

::

   kw_valid_in_reg/Q (sg13g2_sdfrbpq_1)         0.312
   place9018/X (sg13g2_buf_2)                   0.438
   _64105_/Y (sg13g2_inv_1)                     0.282
   _64115_/Y (sg13g2_a21oi_1)    slew 5.070     0.224
   u_weight.u_table.u_macro/A_MEN  slew 6.760
   library setup time                          -6.822
   slack (MET)                                  0.181

and ``report_check_types -max_slew`` listed every scan flop:

::

   even_read_imag[1]_reg/SCE               2.51   37.84  -35.33 (VIOLATED)

The flow read the func SDC, which holds scan_en at 0 by case analysis.
``buffer_ports`` and ``repair_design`` leave a constant net alone, so the
scan_en port drove 2,535 SCE pins, 40 clock-gate enables and the five SRAM
enable gates through one unbuffered net. Its 38 ns slew reached the kernel
table's A_MEN through the enable gate (``enable & ~scan_en``), and the
macro's setup time, read far beyond its table (0.595 ns), came out at
6.8 ns.

The flow now reads the func constraints with scan_en free
(``read_level_sdc flow``), so that the enable gets its buffer tree and the
shift paths are timed. The reports at the end of placement, the timing views
and the CI checks still hold scan_en as sign-off does. The next run is
`lane-place-2 <lane-place-2.rst>`_.

===============================  ==========  ==========
Figure                           Before      After
===============================  ==========  ==========
WNS at slow (ns)                 +0.181      +0.920
worst endpoint                   A_MEN       SRAM capture
slew on scan_en (ns)             37.8        within 2.5
max slew violations              over 2,500  10
cells placed                     33,866      34,316
===============================  ==========  ==========
