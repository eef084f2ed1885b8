top-cts-1
=========

A trial of the clock tree on the top as placed at STAGE_DEPTH 4, with the
lane's views from its placed database. Legalization after the tree failed:

::

   [INFO DPL-0034] Detailed placement failed on the following 59 instances:
   [INFO DPL-0035]  clkbuf_5_12_0_u_drain_arb.g_entry\[6\].entry_clock
   [ERROR DPL-0036] Detailed placement failed.

The tree had added 3,707 cells (90,700 um2) to a strip and spine that were
60% full as placed. Each entry of the drain arbiter's output buffer is one
gated branch of 144 registers along the whole 3 mm strip, and with a buffer
every 100 um and sg13g2_buf_8 at the leaves, those branches took most of the
tree. With sg13g2_buf_4 alone and a buffer every 200 um the tree took
2,898 cells and 51,600 um2, and one cell still failed: the first buffer of
the register tree, which the builder puts at the centre of its sinks,

::

   clkbuf_regs_0_clk  (833.7, 1744.7) um, on u_lane0

a lane's width from the nearest row. Legalization after the tree and after
each repair may now move a cell as far as 3,000 sites and 800 rows.

==========================  ========  ========
Figure                      Before    After
==========================  ========  ========
clock tree cells            3,707     2,898
clock tree area (um2)       90,700    51,600
cells not legalized         59        0
==========================  ========  ========

Not judged here: timing. The placed lane's views carry no clock tree, so
the top's tree was balanced against no real insertion delay.
