antenna-1 to antenna-3
======================

Antenna ratios of the merged GDS, measured by ``make check-antenna-gds``
(scripts/check_antenna_gds.py): a copy of the kit's antenna deck, written
at run time, in which a diode's or a driver's diffusion counts for a layer
only where metal up to that layer joins it to the gate. The check reads the
top's GDS with the four lanes and their SRAMs merged, so it sees the metal
and gates inside them, which check_antennas (in the flow and in sign-off)
does not: each level's database holds only its own wires, and a hardened
block's abstract none of the metal inside it. Each gate marker was mapped
to its cell by a probe script on the top's and the lane's routed
databases, which is not kept.

antenna-1: the release 4.1 flow
-------------------------------

``make top-final`` of commit 79f9756 (the release 4.1 flow, no pin diodes)
from a clean clone with an empty build folder, 12:11 to 12:58 UTC, then the
check of commit 06dc046 on build/grd_top/6_final.gds (650 s at 4 threads,
2.3 GB). The top's final database had release 4.0's cells and area (14,224
cells, 375,300 um2) and the flow's final figures of that top (setup +0.087
ns, hold +0.086 ns).

96 markers on 20 gates, two a cell (its n and p transistors), each cell a
hold delay cell at a lane input, 8 to 39 um inside the lane's edge at the
spine:

==================================  =========  ==========  ====================
Lane pin (net at the top)           Layer      Ratio       Gate
==================================  =========  ==========  ====================
u_lane0/kw_data[24]                 Metal3     265         hold10429/A
u_lane2/smp_data[18]                Metal3     254         hold10359/A
u_lane0/kw_strb[1]                  Metal3     241         hold10457/A
u_lane0/smp_data[76]                Metal3     236         hold10325/A
u_lane2/smp_data[19]                Metal3     235         hold10343/A
u_lane0/smp_data[74]                Metal3     222         hold10317/A
u_lane0/kw_data[30]                 Metal3     219         hold10381/A
u_lane0/smp_data[81]                Metal3     206         hold10331/A
u_lane0/smp_data[6]                 Metal4     201         hold10398/A
u_lane1/cfg_kscale[14]              Metal4     201         hold10446/A
==================================  =========  ==========  ====================

The ratio is the cumulative one at the first layer that breaks the limit of
200, and each net breaks it on every layer above as well. The top's
check_antennas found no violation on the same database
(build/grd_top/reports/6_final_antennas.txt), since it counts the gate area
that the lane's abstract gives each pin but none of the lane's wire from
the pin to the gate.

antenna-2: diodes beside the pins of the lanes and SRAMs
--------------------------------------------------------

``make -j2 signoff`` of commit 06dc046 from a clean clone with an empty
build folder, 12:15 to 13:39 UTC. Before the last incremental global
route, flow/global_route.tcl put an sg13g2_antennanp beside each input pin
of the lanes (at the top) and of the SRAMs (in the lane) and beside each
gate that their outputs drive: 584 diodes in the lane (978 SRAM inputs
driven by tie cells have none) and 1,260 at the top.

- Sign-off: grd_lane SIGNOFF PASS (28 passed; setup +0.358 ns, hold
  +0.047 ns), grd_top SIGNOFF PASS (29 passed; setup +0.132 ns, hold
  +0.105 ns). Their lock check was not applicable, since that clone had no
  locked limits beside it. grd_top_eco failed on its frozen list alone
  (the ECO's repair moved other cells on the new top; setup +0.126 ns,
  hold +0.105 ns, 182 cells added against 200); the list was written again
  by ``make eco-frozen-list UPDATE=1``.
- ``make checks`` on the ECO'd top: every check passed but the antenna
  check, which found 6 markers on 2 gates, both of dispatch_data[21]_reg/D
  in the spine, at a Metal5 cumulative ratio of 200 (the deck marks 200 and
  more). The same 2 gates were marked on the GDS of grd_top. check_antennas
  read that pin at 199.25 from the database, under the limit, and read 19
  pins of the top and 6 of the lane at 90% of a ratio or more.

antenna-3: a margin after detailed routing
------------------------------------------

Probes on antenna-2's routed top (build/grd_top/5_4_route.odb, fill cells
removed), at 2 to 4 threads:

- ``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10`` and
  ``-ratio_margin 50`` both reported 0 antenna violations and added
  nothing, on the top and (at 10) on the lane: the margin does not reach
  detailed routes.
- repair_antennas_to_margin of commit 8fbcec9 (flow/common.tcl), which
  reads every pin's ratios from check_antennas -verbose: round 1 put a diode
  beside each of the 19 pins at 90% or more, and the router routed their
  nets again with 0 markers. The new route of dispatch_data[49] then read
  281 against 200 at another of its gates (place8851/A), and round 2 put a
  diode beside that pin. check_antennas then found no violation and no pin
  at 90% of a ratio or more (the highest 89.1%, u_drain_arb.entry[39]_reg/D
  on Metal4).
