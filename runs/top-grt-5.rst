top-grt-5
=========

The cause of the hold misses that the top's global-route stage read below
a 284 um spine (top-outline-8: -3.6 to -4.5 ns before hold repair at 230.4
and 240 um, where the clock tree stage read within +0.14 ns). Each probe
below read the stage's own database at its steps, with the stage's script
and settings (``make grd_top-probe SCRIPT=...``), and reported the worst
paths with every clock buffer of launch and capture.

Strip-less spine, 257.28 um (top-outline-11)
--------------------------------------------

Right after global routing, before any repair, hold read -5.140 ns at
fast. The launch clock reached grant[1]_reg at 4.956 ns; the capture clock
reached u_drain_arb.entry[547]_reg at 11.738 ns, 4.39 ns of it on one
wire:

::

   2    1.198    0.151    0.270    5.408 ^ clkbuf_0_u_drain_arb.g_entry[6].entry_clock/X (sg13g2_buf_16)
                 8.324    4.390    9.798 ^ clkbuf_split10327/A (sg13g2_buf_8)

That net of the entry's gated clock joins a buffer at (1,577, 1,901) um to
two buffers at (1,588, 2,109) and (1,597, 1,690), all in the spine, yet it
carried 1.198 pF. Its global route had 129 guides over x 1,433 to 3,119
and y 1,469 to 2,938 um: from the spine through the east channel, north
along the die's east margin and back west through the band, round
u_lane1. 90 nets had guides off the spine, 3 of them clock nets. Global
routing's overflow removal had sent them round the lane when the spine's
gcells were full. The estimate after the tree uses the straight Steiner
tree, which is why the tree stage saw none of it.

With the channels closed to routing (top-outline-12), hold after global
routing read +0.062 ns, but setup read -26.891 ns on a scan enable net
(net9798, 1.711 pF) whose guides covered x 0 to 1,685 and y 0 to
2,975 um: round both west lanes by the band, the die's west margin and its
south margin.

Strip, 240 um (top-outline-8's spine)
-------------------------------------

With release-3.1's RTL, the new lane and zero overflow (Metal3 at 0.35 and
Metal5 at 0.05), hold right after global routing read -0.075 ns. After
repair_design, which stopped in its own legalization (DPL-0036), and the
legalization that follows it, hold read -4.166 ns at
u_north_station.g_stage[0].u_fifo.push_data[83]_reg/SCD, whose capture
clock took 4.891 ns through one buffer of the clk root's chain from the
west pin:

::

   1    0.939    0.095    0.177    1.020 ^ wire10694/X (sg13g2_buf_16)
   1    0.051    0.264    4.891    5.911 ^ wire10693/X (sg13g2_buf_16)

and legalization had moved three of repair_design's long-wire buffers
(wire12086, wire12087, wire12089) 696 to 1,329 um, from y 1,477.98 in the
west channel, where repair had put them on the global routes of nets that
ran from the spine through the channel and up the west margin to the
strip's west end, into the spine. The clk root net was routed again by
the incremental router after that repair, and went the same way. So at
both floorplans the delay comes from the same cause: the channels and the
die's margins beside the lanes are open to routing and form rings round
the lanes with the spine and the band or strip, and global routing uses
them when the spine is full. The wider spine of the release left the
router no reason to.

The fix
-------

flow/floorplan_grd_top.py now extends each lane's routing obstruction, on
every layer that the top routes, to the die's edges away from the spine
and across the channels. No top net has a pin there: the west pins lie
beside the band or strip, above the lanes. On the strip floorplan at
240 um (Metal3 at 0.35, Metal5 at 0), repair_design then ran through
without a stop, hold before hold repair read -0.026 ns at
u_drain_arb.entry[499]_reg/D, and the stage ended at setup +0.216 ns and
hold +0.136 ns with zero overflow. On the strip-less floorplan at
257.28 um the nets that had gone round the lanes stayed in the spine, which
then overflowed (top-outline-13): the spine is widened from there.
