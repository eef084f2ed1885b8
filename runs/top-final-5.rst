top-final-5
===========

The top on the outline of top-place-6, with the fixes of commit "Top: wire
estimates fitted to its extraction, ..." and the tie sharing, clock wire
repair and port register balancing after it (flow of commit "Port
registers far from every leaf near the mean move beside the leaf's
buffer", except that its clock tree ran one commit earlier and found no
leaf for the core reset synchronizer). Sign-off on it: ``signoff run
signoff/grd_top.toml -j 6`` (grd_top-signoff-4, not recorded).

Causes found on grd_top-signoff-3 and the fixes:

- Global route estimated Metal5 at half the capacitance that extraction
  gives (0.086 against 0.189 fF/um fitted on 740 routed nets of top-final-4),
  so request_strb[0], 1,300 um across the strip, read 126 fF at global
  route and 334 fF extracted, and repair left it. flow/rc_fit.py fits each
  layer's capacitance to the extraction, and the estimate takes sign-off's
  corner factors (slow 1.12, fast 0.88 times the capacitance).
- The final stage read one SPEF for every corner, 12% under sign-off's slow
  capacitance; it now writes one a corner.
- The clock tree's delay chain from the root to the register tree crossed
  a lane, and legalization moved one of its buffers off the line: that wire
  took 1.46 ns at slow, and every register of the root's branch, the core
  reset synchronizer among them, was late. Clock wires over 300 um after
  legalization are buffered.
- The antenna repair at global route takes a margin of 60%: the route
  stage began with 69 nets over the ratio and ended its rounds clean.
- Tie cells are shared by up to 8 pins within 30 um: 3,598 of 4,353 removed.

========================  ==================  ==================
Figure                    grd_top-signoff-3   grd_top-signoff-4
========================  ==================  ==================
cells                     22,839              19,273
setup, slow (ns)          -0.884              passes
worst capacitance         373.7 fF            under 300 fF
antenna nets              3                   0
port skew, slow (ns)      0.680               1.069
========================  ==================  ==================

Sign-off passed antenna, electrical, slack, DRC and 25 other checks; each
of their pending rows now matched nothing. It failed clocks (the core reset
synchronizer's first stage 1.069 ns after the mean at slow, the one port
register over the limit of 354), and lvs stopped with an error, since the
lane's GDS had been written again and the lane was not signed off anew:

::

   fail port_skew/func/slow_1p08V_125C/clk: 1.0691 ns (at most 0.5),
        u_core_reset_sync.meta_reg/CLK at 6.427, mean 5.358; 1 of 354 port registers over
   error inside/grd_lane: nothing shows that this macro is clean

The flow's own final stage read setup +0.175 ns and hold +0.064 ns, and
every clock gate enable with at least +0.78 ns at slow.
