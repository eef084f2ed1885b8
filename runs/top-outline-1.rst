top-outline-1
=============

First of three outlines tried against the die area goal of 9,280,000 um2.
The spine takes the width that the top's logic needs at 56% over the strip
and the spine (117.6 um), and the die is 2,979.36 x 3,114.72 um (9,279,835
um2). Flow of commit "Top placement: nearby tied pins share a tie cell ...",
four threads, ``make grd_top-grt grd_top_SPINE_SIGNALS=150``, so that the
logic, not the cut, sets the spine. The output buffer is not fenced.

Placement ran at 96.3% of the core with the lanes, setup +0.281 ns and hold
-0.462 ns before repair. The clock tree then needed 1,333 buffers beside
register clock pins for slew (21 at the current outline) and 1,789 hold
buffers, and legalization after hold repair found no site for 18 cells of
the APB capture registers in the strip:

::

   clock buffers added beside sinks above 0.150 ns of slew: 1333
   [INFO RSZ-0032] Inserted 1789 hold buffers.
   Total Placement Failures:         18
   [ERROR DPL-0036] Detailed placement failed.

The 56% holds for the synthesized cells alone. The tree, the hold cells and
the repeaters add about a third to the top's cell area, and in a spine of
117.6 um the busiest cut would also have to carry the 423 signals counted at
top-place-6 over about 350 tracks that global routing keeps. The run stopped
at the clock tree and was not routed.

=====================  ===========================
Figure                 top-outline-1
=====================  ===========================
spine                  117.6 um
die                    9,279,835 um2
cut (top-place-6)      423 signals
overflow               not reached
result                 legalization failed
=====================  ===========================
