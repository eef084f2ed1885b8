top-place-1
===========

The first placement of the top, with the four lanes as the hardened block
from lane-place-3 (its abstract and timing views written from the placed
lane, with ideal clocks). The top synthesized to 14,067 cells, 5,108 of them
flip-flops, most in the staging FIFOs and the drain output buffer.

The outline follows from the lane's size and the top's logic:

::

   {"cell_area_um2": 432346.1, "spine_width_cut_um": 114.6,
    "spine_width_logic_um": 155.9, "spine_tracks": 453.4, "utilization": 0.5598}

The spine width comes from the logic at 56%, 156.0 um, and the cut south of
the north strip then has 453 tracks at 70% of Metal2, Metal4 and TopMetal1,
less the vertical straps. The placed design has 402 nets across that cut,
against the plan's 333. The count is taken from the placed pins, so it also
holds the local nets of logic that straddles the line, such as the drain
arbiter's output buffer, whose 16 gated entry clocks cross it. The die is
3017.76 x 3114.72 um, with channels of 18.90 um.

The worst setup path is the one input that is not registered, grd_ready,
which loads the grid output register and the drain arbiter's counters in the
same cycle:

::

   grd_ready (in)                                 3.507
   input15199/X (sg13g2_buf_1)           0.105    3.611
   _11730_/Y (sg13g2_nand2b_2)           0.355    3.966
   place13763/X (sg13g2_buf_2)           0.703    4.669
   _11731_/Y (sg13g2_nand2_2)            0.860    5.530
   ...                                  6 more cells
   u_drain_arb.free_count[4]_reg/D                7.308
   slack (MET)                                    0.763

Ten cells from the port to the register, 3.8 ns after the 3.5 ns budget, of
which 1.9 ns are the three high-fanout stages that spread the load enable.
It is the path to watch once the clock tree adds its skew.

============================  =========
Figure                        Value
============================  =========
WNS at slow (ns)              +0.763
TNS (ns)                      0.000
hold, ideal clocks (ns)       +0.091
cells placed                  21,962
cell area (um2)               465,199
utilization, strip and spine  60.2%
============================  =========

Not judged here: the lanes' inner paths, which the top sees only through
their Liberty views, and flat timing across both levels.
