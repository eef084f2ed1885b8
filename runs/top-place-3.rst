top-place-3
===========

The top with the spine sized from the tracks that global routing keeps. At
top-place-2 the spine was 138.7 um: the busiest cut's 402 signals at 70% of
every vertical track (Metal2, Metal4, TopMetal1, 4.60 tracks a um). Global
routing keeps only 35% of Metal2 and 85% of Metal4 and TopMetal1 (2.87 a um),
so the cut needed every track that the router had, and global routing of
top-cts-2 did not end (`top-grt-1 <top-grt-1.rst>`_). The cut may now take
60% of the router's tracks (0.375 of all tracks), which gives:

========================  ===================  ===================
Figure                    top-place-2          top-place-3
========================  ===================  ===================
spine (um)                138.7                285.6
die (um)                  3,000.48 x 3,114.72  3,147.36 x 3,114.72
strip and spine logic     56% (as derived)     31%
cells placed              17,704               17,495
setup WNS, slow, ideal    +0.377 ns            +1.185 ns
hold WNS, ideal           +0.097 ns            -0.345 ns
========================  ===================  ===================

The hold figure is taken over both corners before any hold repair. The
TopMetal2 straps are 6 um wide here (4 um before), fed at both ends on the
core's west and east edges; flow/power_sources.py lists those ends for the
sign-off's drop analysis.

Flow at commit "Top flow: spine from the router's tracks, ...", THREADS=8,
with the lane views of lane-final-3.
