Runs
====

Each row is a run of the flow that decided something. Runs go through
placement only, so there is no global route (overflow) and no detailed route
(DRC count) yet. Setup slack is taken at the slow corner (1.08 V, 125 C) in
func, with 5% OCV derates, 0.26 ns setup uncertainty and ideal clocks, through
the project's SDC. Hold slack is the worst over the slow and fast corners,
with ideal clocks and before any hold repair. Area is the standard-cell area
as placed, with the utilization as the floorplan counts it: cells and macros
over the core in the lane, cells over the strip and spine at the top.

=====================  =====  ================  ========  ========  =========  ========  ========  ===============
Run                    Level  Stage             WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (um2)
=====================  =====  ================  ========  ========  =========  ========  ========  ===============
`flow-supply`_         lane   global placement  n/a       n/a       n/a        not run   not run   n/a
`lane-place-1`_        lane   placement         +0.181    0.000     not kept   not run   not run   not kept
`lane-place-2`_        lane   placement         +0.920    0.000     not kept   not run   not run   not kept
lane-place-3           lane   placement         +0.890    0.000     -0.422     not run   not run   449,158 (52.8%)
`top-place-1`_         top    placement         +0.763    0.000     +0.091     not run   not run   465,199 (60.2%)
`top-place-2`_         top    placement         +0.377    0.000     +0.097     not run   not run   390,499
`lane-scan-1`_         lane   global route      +0.394    0.000     see rec.   see rec.  not run   see record
`lane-cts-2`_          lane   global route      +0.453    0.000     see rec.   see rec.  not run   see record
`lane-final-1`_        lane   detailed route    +0.735    0.000     -0.063     see rec.  see rec.  see record
`lane-final-2`_        lane   detailed route    see rec.  0.000     -0.010     see rec.  see rec.  see record
`grd_lane-signoff-1`_  lane   sign-off          +0.719    0.000     -0.019     n/a       0 (deck)  496,450 (55.1%)
`top-cts-1`_           top    clock tree        not kept  not kept  not kept   not run   not run   see record
=====================  =====  ================  ========  ========  =========  ========  ========  ===============

Setup is at the slow corner and hold at the fast corner from the clock tree
on. grd_lane-signoff-1 is the sign-off command's own figures on the routed
lane with extracted parasitics; the DRC column there is the kit's deck.

lane-place-3 is lane-place-2 with the repair margin that its record
describes. The lane's negative hold slack is the SRAMs' own hold time at the
slow corner (0.89 ns on B_BM and B_ADDR), which the hold repair after the
clock tree has to cover with delay at those pins.

Cell counts
-----------

Counts include tie cells and exclude the lane instances at the top. Every
flip-flop of the kit has an asynchronous reset pin, so each flip-flop with a
synchronous reset brings one tie cell of its own, and so does each SRAM BIST
input.

=======  ====================  ===================  ================  =================
Level    First synthesis       Floorplan            Placed            Plan estimate
=======  ====================  ===================  ================  =================
lane     34,791 (6,381 ABC     31,916 (3,513 ties,  34,347            about 16,000
         buffers, 2,535        2,535 scan flops,
         flops, 40 clock       40 clock gates)
         gates, 5 SRAMs)
top      14,067 (1,046 ABC     18,131 (5,116 ties,  21,962            about 14,000
         buffers, 5,108        5,108 scan flops,
         flops, 44 clock       44 clock gates)
         gates)
=======  ====================  ===================  ================  =================

Outlines
--------

The outlines are derived from the synthesized netlists by flow/outline.py.

=======================  ===================  ==================================
Figure                   Lane                 Top
=======================  ===================  ==================================
die                      1420.80 x 1485.54    3017.76 x 3114.72
cell area at floorplan   430,036 um2          432,346 um2
utilization target       52% with macros      56% of the strip and spine
spine                                         156.0 um (logic 155.9, cut 114.6)
channel                                       18.90 um
spine cut, as placed                          402 signals, 453 tracks at 70%
=======================  ===================  ==================================

The plan's first estimate was a lane of 1,420 x 1,320 um and a die near
3.0 x 2.8 mm. The lane holds twice the cells that the plan counted, so its
band between the SRAM rows is 165 um taller and the die 315 um taller.

Run times
---------

Wall-clock times with THREADS=4 on a 15-core machine busy with other jobs.
Global placement is timing-driven and routability-driven. A rerun with the
same inputs and thread count gives a bit-identical database.

===================  ========  ========
Stage                Lane      Top
===================  ========  ========
synthesis            23 s      6 s
floorplan            5 s       4 s
power grid           2 s       1 s
global placement     80-102 s  111-135 s
placement            18 s      14 s
timing views         15 s
===================  ========  ========

.. _flow-supply: flow-supply.rst
.. _lane-place-1: lane-place-1.rst
.. _lane-place-2: lane-place-2.rst
.. _top-place-1: top-place-1.rst
.. _top-place-2: top-place-2.rst
.. _lane-scan-1: lane-scan-1.rst
.. _lane-cts-2: lane-cts-2.rst
.. _lane-final-1: lane-final-1.rst
.. _lane-final-2: lane-final-2.rst
.. _grd_lane-signoff-1: grd_lane-signoff-1.rst
.. _top-cts-1: top-cts-1.rst
