top-outline-14 to -17
=====================

The strip-less floorplan with every ring round the lanes closed
(top-grt-5), stepped from the overflowing 257.28 um spine of
top-outline-13 toward the release's 284.16 um, to find the smallest
outline that routes. Place density 0.65, the lane of shared tie cells and
release-3.1's RTL as in top-outline-10 to -13; each run from the floorplan
in a build folder of its own, ``make grd_top-grt grd_top_FLOORPLAN=spine``
with the spine width and the settings below. Slacks are setup at slow and
hold at fast in ns, at the end of each stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Die (um2)
     - After the tree
     - Global route
   * - top-outline-14
     - spine 284.16 um, channel 11.34 um, 8 threads
     - 9,358,672
     - +0.141 / +0.136, 13,821 cells, 369,595 um2
     - 0 overflow after 3 rounds, +0.318 / +0.147; detailed route 0
       markers (18 minutes)
   * - top-outline-15
     - spine 270.72 um, channel 11.34 um, 4 threads, then 8
     - 9,318,690
     - +0.101 / +0.137 (4 threads)
     - 0 overflow after 5 rounds, +0.125 / +0.148 (4 threads), +0.125 /
       +0.133 (8 threads); its detailed route was stopped once -17 passed
   * - top-outline-16
     - spine 264.00 um, channel 3.78 um, 4 threads
     - 9,275,068
     - not kept
     - 100 overflow after 50 rounds (Metal4 56, Metal2 28), stopped
       (GRT-0116)
   * - top-outline-17
     - spine 270.72 um, channel 3.78 um, south margin 3.78 um, 8 threads
     - 9,271,326
     - +0.278 / +0.068, 13,811 cells, 371,596 um2
     - 0 overflow after 5 rounds, +0.118 / +0.105

So the spine needs between 264.00 and 270.72 um for the cut of the
strip-less top, whose busiest cut after placement holds 464 signals at the
north lanes' middle (top-outline-17: broadcast 141, drain 47,
configuration 42, control 12, local 222), about 60% of the 777 tracks
that global routing keeps in 270.72 um. At 270.72 um the die was still
0.42% over the goal with the channel and the south margin of release
3.1 (11.34 um each). Neither holds anything: the channel is closed to
routing and placement, and the south margin has no pins, so both were cut
to one row (3.78 um), which takes the die height from 2,974.86 to
2,959.74 um and the die to 9,271,326 um2, within the goal.
top-outline-17's settings became the flow's default (commit "Top: the
strip-less floorplan is the default ...").
