top-outline-10 to -13
=====================

The strip-less floorplan (``grd_top_FLOORPLAN=spine``) with the lane of
shared tie cells (1,420.80 x 1,455.30 um) and release-3.1's RTL, on the
9.28 mm2 outline of the estimate in the Covellite-GRD plan (Towards the die area
goal): spine 257.28 um, channel 11.34 um, band 30.24 um, die 3,119.04 x
2,974.86 um (9,278,707 um2). Each run is ``make grd_top-grt
grd_top_FLOORPLAN=spine grd_top_SPINE_WIDTH=257.28`` with the settings
below, from the floorplan, in a build folder of its own with the lane's
views of commit bf780be. Slacks are setup at slow and hold at fast in ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - After the tree
     - Global route
     - Result
   * - top-outline-10
     - place density 0.80 (the flow's setting for this floorplan), 8
       threads
     - -0.077 / +0.142, 14,140 cells, 365,589 um2
     - 188 overflow after 50 rounds
     - stopped (GRT-0116)
   * - top-outline-10, mouth
     - as -10, with a partial placement blockage of 50% over the spine's
       top 120 um
     - not reached
     - not reached
     - stopped by hand: the tree stage buffered 2,810 sinks for slew and
       its legalization ran 13 minutes; the blockage was taken out of the
       flow
   * - top-outline-11
     - place density 0.65, 6 threads
     - +0.526 / +0.138, 13,914 cells, 373,650 um2
     - 0 overflow; before repair setup -14.888, hold -5.140
     - stage ended at setup -4.912 (TNS -61.6), hold +0.066
   * - top-outline-12
     - as -11, routing obstructions over the channels, 8 threads
     - +0.526 / +0.138
     - 0 overflow; before repair setup -26.891, hold +0.062
     - not kept: a ring by the die's margins remained
   * - top-outline-13
     - as -11, routing obstructions from each lane to the die's edges
       away from the spine, channels included, 8 threads
     - +0.526 / +0.138
     - 122 overflow after 50 rounds
     - stopped (GRT-0116)

top-outline-10's overflow lay in the spine's top 120 um (162 of 168
gcells at y 2,840 to 2,920 um), horizontal, among the grid output's nets
(grd_data, grd_tile) and the west pins' nets, beside the north pins:

::

   comment: capacity:24 usage:25 overflow:1
   bbox = (1627.2000, 2858.4000) - (1634.4000, 2865.6000) on Layer -

At the density of 0.65 (top-outline-11) the placer spread the north half
further down and global routing reached zero overflow, but the slacks
before repair collapsed. The cause is in the record of top-grt-5: routes round
the lanes through the channels and the die's margins. With every such ring
closed (top-outline-13, now the flow's floorplan), the nets that had gone
round the lanes (85 to 90 nets) stayed in the spine, and its north half
overflowed just above the channel, mostly on the vertical layers:

::

   Metal2           77645         40161           51.72%             0 /  2 / 36
   Metal4          204093        100652           49.32%             0 /  2 / 69
   Total           721028        246542           34.19%             2 /  5 / 122

with 108 of the 122 vertical, at y 1,700 to 1,900 um, where the north
station's fence begins beside the north lanes' pins and the drain arbiter
sits. The busiest cut after placement was 432 signals at the north lanes'
middle (broadcast 137, drain 39, configuration 42, control 6, local 208),
about 59% of the 738 tracks that a 257.28 um spine keeps, as the estimate
feared. The spine is widened in steps from here (top-outline-14 on).
