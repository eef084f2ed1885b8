top-eco-1
=========

The first runs of the ECO stage (flow/eco.tcl) on top-final-4's routed
database, the top's current one, at 4 threads. Sign-off (grd_top-signoff-3)
had found on it setup -0.884 ns at the clock gate enables of the sample
input, four drivers over 300 fF and three nets over the antenna ratio on
Metal4 in the south station's FIFO.

Cause of the withdrawn attempt
------------------------------

The stage withdrawn earlier extracted the routed database, repaired and
routed again, all in one session. Read back with the route stage's own
settings and routed again without a change, the same database gives no
violation after the router's first pass, so neither the saved wires nor
the settings were at fault. Extraction is: it merges each net's segments
into its own RC segments and drops the router's patches, in memory. The
wire entries of the top fell from 748,698 to 147,931, and a router run after
the extraction in the same session stopped at once:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1430.88, 753.9) end=(1437.12, 753.06), layer Metal3 on net net13527
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1771.68, 736.26) end=(1765.92, 736.68), layer Metal2 on net net13517
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1771.68, 2420.04) end=(1762.56, 2420.46), layer Metal4 on net net13512

The diagonals are merged jogs to the lanes' pins, which lie off the tracks
on the lanes' east and west edges (x 1,430.88 and 1,771.68 um), not wires
that the router drew. The withdrawn run on top-final-1 logged no DRT-1010,
but its first pass over the whole top stood at 180,822 violations at 80%,
on wires that extraction had already rewritten.

The stage now reads the misses in a session of its own (step check):
check_antennas, extraction, the stage report and a SPEF. Only when that
finds a miss does a second session (step repair) read the routed database
and that SPEF, repair, route, write the database, and then extract again
for the figures after.

First repair
------------

In its first form the repair session read the SPEF alone, so the nets that
the repair changed were timed on wire load models without wire (EST-0027).
repair_design at a 20% margin resized 1 cell and added 3 buffers on 4
nets, setup repair resized 1 cell and swapped 2 pins, hold repair at 0.05
ns added 13 cells, and 44 nets lost their wires. The router started from
150 violations and ended with none after 4 passes, and one antenna round
added 40 diodes on 6 nets. The stage took 552 s after the 23 s check.

Setup repair had read +0.252 ns, and the extraction after read -0.197 ns:
the enables' paths run through a sg13g2_nand4_1 driving 81 fF of wire,
which the wire load model counted as none.

======================================  ================  ================
Figure (flow's extraction)              top-final-4       top-eco-1
======================================  ================  ================
setup WNS, slow, scan_en 0 (ns)         -0.301            -0.197
setup TNS, slow (ns)                    -0.569            -0.360
hold WNS, fast, scan_en 0 / 1 (ns)      +0.016 / +0.016   +0.051 / +0.051
drivers over their capacitance limit    1                 0
pins over their slew limit              0                 0
drivers over the fanout limit (a)       18                20
nets over the antenna ratio             3                 0
router markers                          0                 0
cells                                   22,839            22,895
cell area (um2)                         484,626           485,082
======================================  ================  ================

(a) each of them over the limit only through antenna diodes on its net.

The repair session now sets placement as the source of estimates after
reading the SPEF, so that only the changed nets are estimated
(top-eco-2). Setting it by estimate_parasitics -placement ahead of
read_spef instead stopped repair_design with EST-0104 once global routing
had started. The sign-off run was not repeated on this database.
