top-outline-8
=============

Directions A and B on the strip floorplan with the spine between the
9.28 mm2 outline and the release's, to find the smallest outline that
routes with the area RTL (then under rtl/next). Eight threads, ``make
grd_top-grt grd_top_RTL=next grd_top_SPINE_WIDTH=...`` on the commits from
"rtl/next: the output buffer at 11 entries ..." to "Global route at the
top: clock nets held from repair_design ...", with the release-2 lane's
views. Each row is one run of the placement, clock tree and global route
stages, restarted at global route where only that stage changed.

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Die (um2)
     - After the tree
     - Global route
     - Result
   * - 200.16
     - 9,537,023
     - not reached
     - not reached
     - strip fenced as a placement group: 10 scan port buffers beside the west pins found no site (DPL-0036)
   * - 211.2
     - 9,571,410
     - +0.203 / +0.133
     - 1,297 overflow
     - congested after 50 rounds
   * - 230.4
     - 9,631,213
     - +0.228 / +0.139
     - 4 overflow
     - stopped (GRT-0116)
   * - 230.4
     - 9,631,213
     - same
     - 0 overflow, Metal3 at 0.35
     - repair stopped (DPL-0036), hold -4.498 ns at 977 endpoints before hold repair, whose incremental route stopped (GRT-0232)
   * - 240.0
     - 9,661,114
     - +0.214 / +0.143
     - 0 overflow
     - repair stopped (DPL-0036), hold -3.581 ns at 215 endpoints before hold repair
   * - 284.16
     - 9,798,660
     - +0.223 / +0.126
     - 0 overflow
     - passes, +0.324 / +0.136 (top-outline-9)

Slacks after the tree and at global route are setup at slow and hold at
fast in ns.

The four overflow at 230.4 um sat in the strip just west of the spine, above
u_lane0's north-east corner (x 1,382 to 1,426 um, y 3,002 to 3,103 um), where
the strip's horizontal wires meet the spine:

::

   comment: capacity:21 usage:23 overflow:2
   bbox = (1382.4000, 3045.6000) - (1389.6000, 3052.8000) on Layer -

The stop in repair after global route is a flow fault, not a routing
limit. repair_design legalizes its own buffers within the placer's default
reach (500 sites, 100 rows), and put a long-wire buffer on the straight path
of a net from the spine to u_cfg_cdc.busy_seen[2]_reg in the strip, at
(1,124.6, 1,508.2) in the channel, which holds no rows:

::

   [INFO DPL-0035]  wire10543
   [ERROR DPL-0036] Detailed placement failed.

The stage now reports such a stop and legalizes with the lane-wide reach,
and it keeps clock nets out of that repair. Both changes are in the
release's flow. With them, hold before hold repair still read -3.6 to
-4.5 ns at 230.4 and 240 um, on functional and shift paths of the strip's
west end (u_cfg_cdc.settle[2]_reg/D, response_data[5]_reg/SCD), where the
same stage at 284.16 um reads 126 endpoints within the 0.15 ns margin. The
cause was not found in this release: the clock tree after the tree stage
was within +0.14 ns of hold at every one of these spines, so the delay
comes from the global-route estimate of some clock or data wire of the
strip's west end. Limiting repair_design's wire length to 2,000 um did not
avoid the stop either.

So the smallest outline that routes and meets timing at global route with
the area RTL is still the release's, 9,798,660 um2. Zero overflow was
reached at 240.0 um (9.66 mm2) and at 230.4 um (9.63 mm2, with Metal3 at
0.35), which is where the next attempt can start once the stage's repair
runs through.
