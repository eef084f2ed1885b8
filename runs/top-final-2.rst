top-final-2
===========

The top from a netlist synthesized with -nofsm (14,669 cells at synthesis,
4,345 registers), its repair at global route keeping 40% from the slew and
capacitance limits, with the channel's TopMetal2 pair taken out of the
grid. Global route read setup -0.330 ns on one endpoint, the scan_out[3]
port in func, which takes the end of lane 3's chains across the die to the
west edge within half the period. Detailed routing ended with no marker and
no antenna.

The final stage stopped in its drop analysis:

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (10.080um, 1499.000um) - (1498.980um, 1505.000um), layer: TopMetal2.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The supplies' pins that pdngen makes on TopMetal2 (one pin a net, with a box
on each strap) still had the two boxes of the channel pair, whose wires were
gone. Its timing report before that read setup +0.365 ns, and hold -0.035 ns
at fast and -0.099 ns at slow, from the north station's merge branch to a
drain buffer entry's gated branch:

::

   north_data[24]_reg/CLK   (merge gate branch)              1.647
   u_drain_arb.entry[312]_reg/CLK (entry gate branch)        1.984
   slack (VIOLATED)                                         -0.035

The pins are now made again without the channel's boxes, and the top's
hold margin was raised. At 0.2 ns the tree's hold repair took 3,838 cells
(942 at 0.1 ns) and the run was stopped (top-place-5); the margin is
0.15 ns.

The spine cut
-------------

CI's floorplan check of the same outline then failed:

::

   FAIL spine cut under the north strip: 446 signals, 403 tracks

The signals through the cut had been counted once, at the narrow spine of
top-place-1 (402). At the spine of 285.6 um the flow's placement
(top-place-5) put 433 through it and CI's, on the placed lane's views, 446:
the count grows with the width, as more of the top's cells sit on either
side of the cut. The spine is now sized for 480 signals, 340.8 um, and
top-place-6 puts 442 through 480 tracks.
