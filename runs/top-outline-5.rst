top-outline-5
=============

The first outline of direction C (doc/plan.rst, Towards the die area goal):
no north strip, the spine over the die's full height at 195.36 um, the
channel at 11.34 um and a plain band of 30.24 um over the north lanes for the
west pins' wires. The die is 3,057.12 x 3,035.34 um (9,279,399 um2), within
the goal. The RTL is the release's, and each pair station with its FIFOs is
fenced beside its lanes' pins. Eight threads, ``make grd_top-grt
grd_top_FLOORPLAN=spine`` on commit "Floorplan options towards the die area
goal ...", with the release-2 lane's views.

Global placement did not converge. The placer's density target rose to
0.84 and it gave up at 18.8% overflow:

::

   [INFO GPL-0110] Timing-driven: new target density: 0.8437214
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter: 1021 overflow: 0.188 HPWL: 1623802001

The north half of the spine (195.36 x 1,521 um) took 221,273 um2 of cells
(74.4%) and the south half 142,824 um2 (49.0%), so the placer pushed the
north end's units through the channel. The channel cut then carried the
output buffer's entries both ways (244 drain signals) and was the busiest:

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
above the north pins    126        8      38             30       196    398
north lanes, middle     107        24     83             10       171    395
channel                 56         244    84             17       166    567
south lanes, middle     140        147    13             39       11     350
======================  =========  =====  =============  =======  =====  =====

The clock tree stage then failed. After 1,628 hold buffers, legalization
left 61 cells without a site at the spine's north end (grd_data output
registers, the skid buffer, APB response registers):

::

   [INFO RSZ-0032] Inserted 1628 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

Setup after the tree read -12.093 ns, before repair. A first try had
stopped earlier, at the scan port buffers, which the scan stage put beside
their pins in the plain band; they now go to the spine's nearest corner
(flow/scan_stitch.py).

This outline confirms the estimate. With the release's RTL the strip-less
spine cannot hold the north end's cells in its north half, and what spills
south crosses the cuts twice. Global routing was not reached. The outline is
tried again with the smaller output buffer and the configuration on the
broadcast wires (direction A and B).

=====================  ==============  ==============
Figure                 top-outline-3   top-outline-5
=====================  ==============  ==============
die (um2)              9,798,660       9,279,399
spine (um)             284.2           195.36
placed cells (um2)     not kept        364,097
placement overflow     converged       0.188, diverged
busiest cut            416             567 (channel)
clock tree             setup +0.154    legalization failed
global route           0 overflow      not reached
=====================  ==============  ==============
