top-cts-5
=========

The top on the views of lane-final-4 (top-place-4: 17,471 cells placed,
setup WNS +0.974 ns and hold -0.341 ns with ideal clocks, before hold
repair), with the flow's repair holding scan_en as sign-off's modes do, the
clock fanout split and, from top-cts-5 on, a buffer beside each clock pin
whose slew is above 0.2 ns at the slow corner.

top-cts-4, without the sink buffers, read setup +0.551 ns and hold +0.080
ns, but its worst clock pins, at the slow corner:

::

   0.543 scan_lockup_u_lane0_0/GATE_N
   0.410 u_core_reset_sync.meta_reg/CLK
   0.322 u_lane3/clk
   0.274 u_lane1/clk
   0.266 u_lane0/clk
   0.261 u_lane2/clk
   0.247 u_cfg_cdc.busy_seen[0]_reg/CLK

against sign-off's 150 ps at the typical corner. The lanes' clock pins load
0.119 pF each in the lane's view. Of the 350 registers on the stream ports'
paths, one (grd_valid_reg, +0.545 ns) was over 0.5 ns from the mean clock
arrival, the bound that sign-off sets with macros present.

top-cts-5 added 34 buffers for fanout and 7 beside sinks:

==============================  ============  ============
Figure (slow corner unless      top-cts-4     top-cts-5
said)
==============================  ============  ============
setup WNS                       +0.551 ns     +0.572 ns
hold WNS, fast                  +0.080 ns     +0.080 ns
clk latency                     3.71-5.10 ns  3.71-5.24 ns
clk skew                        1.40 ns       1.53 ns
worst clock pin slew            0.543 ns      0.130 ns
clock buffers                   1,531         1,538
cells                           19,900        19,909
==============================  ============  ============

The tree stage took 47 s.
