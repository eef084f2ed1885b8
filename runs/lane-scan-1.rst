lane-scan-1
===========

Keeping each gated branch's registers together in the chains
(`lane-cts-1 <lane-cts-1.rst>`_) swept every branch in strips of rows, and a
branch such as u_spread.active_clock spreads over the whole band. The
2,535 shift paths then took 109 mm of Manhattan distance, against 60 mm for
plain strips.

The chains are now ordered by nearest neighbour from the chain's input pin,
with a step into another branch counted 200 um longer. In the lane that
keeps almost all of the gain in hold and most of the wire. The top's strip is
crowded and its branches are long, so it counts such a step 50 um longer.

=================================  ============  ============  =============
Figure                             Strips        Strips by     Nearest,
                                                 branch        200 um step
=================================  ============  ============  =============
shift paths across branches        973           60            83
shift path length (mm)             60            109           58
WNS at global route, slow (ns)     not run       +0.453        +0.394
=================================  ============  ============  =============

Both slack figures are with the delay at the SRAM inputs of
`lane-cts-2 <lane-cts-2.rst>`_. The nearest-neighbour chains cost 0.06 ns of
that margin at global route.

At the top (as placed with STAGE_DEPTH 4), plain nearest neighbour took
75 mm, a 50 um step 133 mm and a 200 um step 217 mm.
