Runs
====

Each row is a run of the flow that decided something. Setup slack is taken at
the slow corner (1.08 V, 125 C) in func, with 5% OCV derates, 0.26 ns setup
uncertainty and scan_en held at 0, through the project's SDC. Up to placement
the clocks are ideal and hold is the worst over the slow and fast corners,
before any hold repair. From the clock tree on, the clocks are propagated and
hold is taken at the fast corner. Rows at the clock tree and global route use
estimated parasitics, and rows at detailed route use extracted ones.
Overflow is from global routing, and DRC is the router's own marker count
after its last pass. Area is the standard-cell area, with the utilization as
the floorplan counts it: cells and macros over the core in the lane, cells
over the strip and spine at the top (up to placement) or cells and lanes
over the core (from the clock tree on).

=====================  =====  ================  ========  ========  =========  ========  ========  ===============
Run                    Level  Stage             WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (um2)
=====================  =====  ================  ========  ========  =========  ========  ========  ===============
`flow-supply`_         lane   global placement  n/a       n/a       n/a        not run   not run   n/a
`lane-place-1`_        lane   placement         +0.181    0.000     not kept   not run   not run   not kept
`lane-place-2`_        lane   placement         +0.920    0.000     not kept   not run   not run   not kept
lane-place-3           lane   placement         +0.890    0.000     -0.422     not run   not run   449,158 (52.8%)
`top-place-1`_         top    placement         +0.763    0.000     +0.091     not run   not run   465,199 (60.2%)
`top-place-2`_         top    placement         +0.377    0.000     +0.097     not run   not run   390,499
`lane-cts-1`_          lane   global route      -0.091    -0.091    +0.076     0         not run   493,114 (54.9%)
`lane-cts-2`_          lane   global route      +0.453    0.000     +0.080     0         not run   489,668 (54.7%)
`lane-scan-1`_         lane   global route      +0.394    0.000     +0.082     0         not run   489,776 (54.7%)
`lane-final-1`_        lane   detailed route    +0.735    0.000     -0.063     0         0         489,803 (54.7%)
`lane-final-2`_        lane   detailed route    +0.726    0.000     -0.010     0         0         496,452 (55.1%)
`grd_lane-signoff-1`_  lane   sign-off          +0.719    0.000     -0.019     n/a       0 (deck)  496,450 (55.1%)
lane-final-3           lane   detailed route    +0.718    0.000     +0.060     0         0         499,974 (55.2%)
`top-cts-1`_           top    clock tree        not kept  not kept  not kept   not run   not run   see record
`top-cts-2`_           top    clock tree        -1.101    -2.579    +0.079     not run   not run   482,376 (96.9%)
`top-grt-1`_           top    global route      not kept  not kept  not kept   no end    not run   482,376 (96.9%)
`top-place-3`_         top    placement         +1.185    0.000     -0.345     not run   not run   387,746
`top-cts-3`_           top    clock tree        +0.343    0.000     +0.056     not run   not run   456,781
`top-grt-2`_           top    global route      not kept  not kept  not kept   1 probe   not run   456,781
`grd_lane-signoff-3`_  lane   sign-off          +0.452    0.000     +0.056     n/a       0 (deck)  499,974 (55.2%)
`lane-final-4`_        lane   detailed route    +0.719    0.000     +0.061     0         0         499,965 (55.2%)
grd_lane-signoff-4     lane   sign-off          +0.707    0.000     +0.057     n/a       0 (deck)  499,965 (55.2%)
top-place-4            top    placement         +0.974    0.000     -0.341     not run   not run   387,612
`top-cts-5`_           top    clock tree        +0.572    0.000     +0.080     not run   not run   455,140
`top-grt-3`_           top    global route      not kept  not kept  not kept   stopped   not run   455,140
top-grt-4              top    global route      +0.624    0.000     +0.079     0         not run   464,630
top-final-1            top    detailed route    +0.346    0.000     +0.037     0         0         465,392 (92.1%)
`grd_top-signoff-1`_   top    sign-off          +0.038    0.000     +0.009     n/a       0 (deck)  465,392 (92.1%)
`top-final-2`_         top    detailed route    +0.365    0.000     -0.035     0         0         472,831 (92.2%)
top-place-6            top    placement         +1.649    0.000     -0.318     not run   not run   see top-final-3
top-final-3            top    detailed route    +0.701    0.000     -0.036     0         0         485,127 (90.7%)
`grd_top-signoff-2`_   top    sign-off          +0.286    0.000     -0.046     n/a       0 (deck)  485,127 (90.7%)
top-final-4            top    detailed route    -0.301    -0.301    +0.016     0         0         484,626 (90.7%)
`grd_top-signoff-3`_   top    sign-off          -0.884    -1.843    +0.017     n/a       0 (deck)  484,626 (90.7%)
`top-eco-1`_           top    ECO               -0.197    -0.360    +0.051     n/a       0         485,082 (90.7%)
`top-eco-2`_           top    ECO               +0.611    0.000     +0.051     n/a       0         485,033 (90.7%)
`top-final-5`_         top    detailed route    +0.175    0.000     +0.064     0         0         465,317 (90.5%)
grd_top-signoff-4      top    sign-off          +0.175    0.000     +0.078     n/a       not kept  465,317 (90.5%)
`top-outline-1`_       top    clock tree        not kept  not kept  not kept   not run   not run   see record
`top-outline-2`_       top    global route      -1.685    -18.946   +0.136     12,939    not run   491,154 (94.0%)
`top-outline-4`_       top    global route      -2.684    -13.525   not kept   436       not run   472,185 (93.1%)
`top-outline-3`_       top    global route      +0.063    0.000     +0.138     0         not run   466,631 (92.2%)
`top-outline-5`_       top    clock tree        -12.093   not kept  not kept   not run   not run   364,097 placed
`top-outline-6`_       top    global route      -0.742    -1.542    +0.117     85,550    not run   362,715 (96.2%)
`top-outline-7`_       top    global route      -1.770    -16.281   +0.130     164,736   not run   444,140 (97.1%)
`top-outline-8`_       top    global route      +0.228    0.000     +0.139     4         not run   see record
`top-outline-9`_       top    global route      +0.324    0.000     +0.136     0         not run   371,537 (91.2%)
`top-outline-10`_      top    global route      -0.077    not kept  +0.142     188       not run   365,589
top-outline-11         top    global route      -4.912    -61.639   +0.066     0         not run   see record
top-outline-12         top    global route      not kept  not kept  not kept   0         not run   see record
top-outline-13         top    global route      +0.526    0.000     +0.138     122       not run   373,650
`top-outline-14`_      top    detailed route    +0.318    0.000     +0.147     0         0         371,769 (93.7%)
top-outline-15         top    global route      +0.125    0.000     +0.133     0         not run   376,279 (94.1%)
top-outline-16         top    global route      not kept  not kept  not kept   100       not run   see record
top-outline-17         top    global route      +0.118    0.000     +0.105     0         not run   374,499 (94.3%)
top-final-6            top    detailed route    -0.344    -1.080    +0.074     0         0         469,824 (92.2%)
top-eco-3              top    ECO               +0.141    0.000     +0.073     n/a       0         469,797 (92.2%)
`release-1`_           lane   sign-off          +0.707    0.000     +0.057     n/a       0 (deck)  499,965 (55.2%)
`release-1`_           top    sign-off          +0.118    0.000     +0.129     0         0 (deck)  470,951 (92.2%)
`top-eco-4`_           top    ECO               +0.072    0.000     +0.053     n/a       0         471,000 (92.2%)
`top-eco-5`_           top    ECO               +0.072    0.000     +0.054     n/a       0         see record
`top-eco-6`_           top    ECO               +0.072    0.000     +0.054     n/a       0         471,006 (92.2%)
`release-2`_           lane   sign-off          +0.409    0.000     +0.057     0         0 (deck)  502,113 (55.3%)
release-2 grt          top    global route      +0.050    0.000     +0.147     0         not run   463,249 (92.1%)
release-2 ECO          top    ECO               +0.115    0.000     +0.051     n/a       0         466,885 (92.2%)
`release-2`_           top    sign-off          +0.115    0.000     +0.094     0         0 (deck)  466,885 (92.2%)
`top-eco-7`_           top    ECO               +0.119    0.000     +0.053     n/a       0         471,329 (92.2%)
`mutants-1`_           both   RTL mutants       n/a       n/a       n/a        n/a       n/a       n/a
`mutants-2`_           both   RTL mutants       n/a       n/a       n/a        n/a       n/a       n/a
`release-3`_           lane   sign-off          +0.409    0.000     +0.057     0         0 (deck)  502,113 (55.3%)
release-3 grt          top    global route      +0.332    0.000     +0.148     0         not run   364,644 (91.1%)
release-3 ECO          top    ECO               +0.233    0.000     +0.070     n/a       0         365,551 (91.1%)
`release-3`_           top    sign-off          +0.126    0.000     +0.077     0         0 (deck)  365,551 (91.1%)
release-3.1 first      top    sign-off          +0.267    0.000     +0.070     0         0 (deck)  372,025 (91.2%)
`release-3.1`_         lane   sign-off          +0.453    0.000     +0.059     0         0 (deck)  502,113 (55.3%)
release-3.1 grt        top    global route      +0.134    0.000     +0.147     0         not run   370,384 (91.2%)
release-3.1 ECO        top    ECO               +0.093    0.000     +0.068     n/a       0         371,061 (91.2%)
`release-3.1`_         top    sign-off          +0.170    0.000     +0.095     0         0 (deck)  371,061 (91.2%)
`release-4.0`_         lane   sign-off          +0.389    0.000     +0.051     0         0 (deck)  478,287 (55.3%)
release-4.0 grt        top    global route      +0.118    0.000     +0.105     0         not run   374,499 (94.3%)
release-4.0 ECO        top    ECO               +0.087    0.000     +0.056     n/a       0         375,300 (94.3%)
`release-4.0`_         top    sign-off          +0.087    0.000     +0.095     0         0 (deck)  375,300 (94.3%)
`eco-1`_               top    ECO, check        -9.153    not kept  not kept   n/a       0         not kept
eco-3                  top    ECO, check        -1.702    -13.161   -0.169     n/a       0         not kept
eco-5                  top    ECO, check        -1.804    -13.191   -0.162     n/a       0         not kept
eco-5                  top    ECO, final stage  +0.076    0.000     +0.086     n/a       0         376,708 (94.4%)
`release-4.1`_         lane   sign-off          +0.389    0.000     +0.051     0         0 (deck)  478,287 (55.3%)
`release-4.1`_         top    sign-off          +0.087    0.000     +0.095     0         0 (deck)  375,300 (94.3%)
release-4.1 ECO        top    ECO, final stage  +0.076    0.000     +0.086     n/a       0         376,708 (94.4%)
`release-4.1`_         top    ECO sign-off      +0.072    0.000     +0.091     n/a       0 (deck)  376,708 (94.4%)
`release-4.1-bars`_    lane   sign-off          +0.389    0.000     +0.051     0         0 (deck)  478,287 (55.3%)
`release-4.1-bars`_    top    ECO sign-off      +0.072    0.000     +0.091     n/a       0 (deck)  376,708 (94.4%)
`drain-handover-1`_    top    RTL probe         n/a       n/a       n/a        n/a       n/a       n/a
`drain-handover-2`_    top    RTL probe         n/a       n/a       n/a        n/a       n/a       n/a
`antenna-1`_           top    final stage       +0.087    0.000     +0.086     0         0         375,300 (94.3%)
`antenna-2`_           lane   sign-off          +0.358    0.000     +0.047     0         0 (deck)  481,444 (55.3%)
`antenna-2`_           top    sign-off          +0.132    0.000     +0.105     0         0 (deck)  380,411 (94.4%)
`antenna-2`_           top    ECO sign-off      +0.126    0.000     +0.105     n/a       0 (deck)  381,840 (94.4%)
`antenna-3`_           top    routing probe     n/a       n/a       n/a        n/a       0         n/a
`release-4.2`_         lane   sign-off          +0.382    0.000     +0.047     0         0 (deck)  481,487 (55.3%)
`release-4.2`_         top    sign-off          +0.024    0.000     +0.114     0         0 (deck)  386,601 (94.5%)
`release-4.2`_         top    ECO sign-off      +0.055    0.000     +0.086     n/a       0 (deck)  388,153 (94.5%)
`antenna-4`_           lane   sign-off          +0.417    0.000     +0.069     0         0 (deck)  481,553 (55.5%)
`antenna-5`_           top    sign-off          +0.226    0.000     +0.100     0         0 (deck)  382,265 (94.4%)
`antenna-5`_           top    ECO sign-off      -0.043    -0.043    +0.100     n/a       0 (deck)  383,702 (94.4%)
`repeat-1`_            top    clock tree        +0.199    0.000     +0.131     not run   not run   see record
`release-4.3`_         lane   sign-off          +0.435    0.000     +0.073     0         0 (deck)  481,177 (55.5%)
`release-4.3`_         top    sign-off          +0.052    0.000     +0.024     0         0 (deck)  381,576 (94.4%)
`release-4.3`_         top    ECO sign-off      -0.009    -0.009    +0.022     n/a       0 (deck)  382,985 (94.4%)
=====================  =====  ================  ========  ========  =========  ========  ========  ===============

Rows without a link are described in the record of a neighbouring run:
grd_lane-signoff-4 in lane-final-4 and the commit that recorded it,
top-place-4 in top-cts-5, top-grt-4 in top-grt-3, top-final-1 in
grd_top-signoff-1, top-place-5 and top-place-6 in top-final-2, and
top-final-3 and top-final-4 in the sign-off runs on them. From top-place-4
on, the top reads the views of lane-final-4. top-final-4 is the top's
current database, and grd_top-signoff-3 its sign-off run; flat-1 and flat-2
are the own flat timing runs (make check-flat-timing) on top-final-3 and
top-final-4, described in grd_top-signoff-2 and grd_top-signoff-3.
top-eco-1 and top-eco-2 are the ECO stage on top-final-4's routed
database, and the final stage runs on top-eco-2's. grd_top-signoff-4 is
described in top-final-5. top-final-6 is the first full run on the outline
of top-outline-3, and top-eco-3 the ECO stage on it, which resized cells on
the skid buffer's clock gate enable path; both are described in the record
of the release run, which rebuilt them from a clean checkout. The rows of
the clock tree and global route stages of the top-outline runs give the
clock tree's setup where global routing did not end. release-2 grt and
release-2 ECO are the top's global route and ECO stages in the release run
release-2, described in its record; the ECO row gives the flow's figures
after the ECO, against -0.156 ns setup and -0.109 ns hold before it.
top-outline-11 to -13 are described in the record of top-outline-10, and top-outline-15 to -17 in that of top-outline-14; the global-route row of top-outline-11 reads the stage after its repairs, which routes round the lanes spoiled (`top-grt-5`_ describes the cause), and that of top-outline-13 gives the clock tree's slacks where global routing did not end. top-outline-14's detailed route row gives global route's slacks and the router's marker count. release-3 grt and release-3 ECO are the same stages of release-3. release-3.1 first is the sign-off of the first release-3.1 run, whose top failed routing, LVS and parasitics on two nets that the ECO left open; release-3.1 grt and release-3.1 ECO are the stages of the release run, as release-4.0 grt and release-4.0 ECO are of release-4.0, and mutants-2 is the mutants check before and after the drain's tile-end marker, all described in release-3.1 and mutants-2. mutants-1 is the mutants check alone, three times on the top and once on
the lane, so it has no timing or layout figures. Its record gives the
control mutants of each run and why the top's figure is 19 of 20 in some
runs and 18 of 20 in others. eco-3 and eco-5 are described in the record of eco-1; their check rows read the flow's timing ECO on extracted parasitics before its repair, and eco-5's final-stage row the ECO'd top of that run. The release-4.1 rows are the rebuilt release 4.0 levels and the ECO on its top in that release run; release-4.1 ECO is its ECO stage. The release-4.1-bars rows are the lane and the ECO'd top rebuilt by the release run of commit 120774b, whose figures equal release-4.1's, and drain-handover-1 and drain-handover-2 are probes of the release 4.1 RTL. antenna-1 is release 4.1's flow rebuilt to check the antenna ratios of its merged GDS, antenna-2 the first run with diodes beside the pins of the lanes and SRAMs, and antenna-3 probes of the antenna repair after detailed routing on antenna-2's routed top, all described in antenna-1. The release-4.2 rows are the lane, the base top and the ECO'd top of that release run. antenna-4 is the first run whose abstracts count the blocks' own wire (its lane's sign-off failed on the slew of eight SRAM inputs behind eight pin diodes), and antenna-5 the run after one diode a block and net (its base top's sign-off failed on the port skew of seven registers behind a late clock gate, and its ECO'd top on setup, clocks and the old frozen list), both described in antenna-4; repeat-1 reruns release-4.2's stages on fewer cores, its row the clock tree stage of release-4.2's top on 7 cores. The release-4.3 rows are the lane, the base top and the ECO'd top of that release run; the ECO'd top's setup miss stands open in tb/pending.

grd_lane-signoff-1 gives the sign-off command's own figures on the database of
lane-final-2, and the DRC column there is the kit's deck. lane-final-3 is
lane-final-2 with the hold margin that its record describes, and is the
lane's current database. Its two scan chains hold 1,268 and 1,267 registers,
its tree 987 buffers, with a latency of 1.62 to 2.22 ns at the slow corner
and 0.69 to 0.96 ns at the fast one, and at most 0.118 ns of slew at a clock
pin. Its power estimate is 53.6 mW at the typical corner with a tenth of the
inputs and registers toggling each cycle, and its static drop 0.28% on VDD
and 0.36% on VSS, fed over its TopMetal1 pins.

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

Wall-clock times on a 15-core machine busy with other jobs: the lane at 4
to 8 threads (6 from lane-final-4), the top at 8. Global placement is timing-driven and
routability-driven. A rerun with the same inputs and thread count gives a
bit-identical database, so a stage whose inputs come out unchanged stops the
rebuild there.

=========================  ==========  ==============
Stage                      Lane        Top
=========================  ==========  ==============
synthesis                  23 s        6 s
floorplan                  5 s         4 s
power grid                 2 s         1 s
global placement           80-102 s    107-135 s
placement                  16-19 s     14-16 s
scan chains                1-2 s       3 s
clock tree and repair      48-71 s     47-101 s (156-168 s before top-cts-4)
global route and repair    59-89 s     51-75 s (no end before top-grt-4)
detailed route and fill    624-838 s   11 to 13 min, with up to three antenna rounds (a)
ECO after routing          22 s (b)    550 s (4 threads, 21 s of it the check)
final, with extraction     72-104 s    36-59 s
GDS                        5-7 s       6-7 s
timing views, a corner     10-15 s
=========================  ==========  ==============

(a) before release 4.2; with its antenna margin rounds after detailed
routing the stage took 824 s in the lane and 1,496 s at the top
(release-4.2).

(b) the check alone, which finds no miss and copies the routed database
through.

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
.. _lane-cts-1: lane-cts-1.rst
.. _top-cts-2: top-cts-2.rst
.. _top-grt-1: top-grt-1.rst
.. _top-place-3: top-place-3.rst
.. _top-cts-3: top-cts-3.rst
.. _top-grt-2: top-grt-2.rst
.. _grd_lane-signoff-3: grd_lane-signoff-3.rst
.. _lane-final-4: lane-final-4.rst
.. _top-cts-5: top-cts-5.rst
.. _top-grt-3: top-grt-3.rst
.. _grd_top-signoff-1: grd_top-signoff-1.rst
.. _top-final-2: top-final-2.rst
.. _grd_top-signoff-2: grd_top-signoff-2.rst
.. _grd_top-signoff-3: grd_top-signoff-3.rst
.. _top-eco-1: top-eco-1.rst
.. _top-eco-2: top-eco-2.rst
.. _top-eco-4: top-eco-4.rst
.. _top-eco-5: top-eco-5.rst
.. _top-eco-6: top-eco-6.rst
.. _top-eco-7: top-eco-7.rst
.. _mutants-1: mutants-1.rst
.. _release-2: release-2.rst
.. _release-3: release-3.rst
.. _release-3.1: release-3.1.rst
.. _release-4.0: release-4.0.rst
.. _eco-1: eco-1.rst
.. _release-4.1: release-4.1.rst
.. _release-4.1-bars: release-4.1-bars.rst
.. _drain-handover-1: drain-handover-1.rst
.. _drain-handover-2: drain-handover-2.rst
.. _antenna-1: antenna-1.rst
.. _antenna-2: antenna-1.rst
.. _antenna-3: antenna-1.rst
.. _release-4.2: release-4.2.rst
.. _antenna-4: antenna-4.rst
.. _antenna-5: antenna-4.rst
.. _repeat-1: repeat-1.rst
.. _release-4.3: release-4.3.rst
.. _mutants-2: mutants-2.rst
.. _top-final-5: top-final-5.rst
.. _top-outline-1: top-outline-1.rst
.. _top-outline-2: top-outline-2.rst
.. _top-outline-3: top-outline-3.rst
.. _top-outline-4: top-outline-4.rst
.. _top-outline-5: top-outline-5.rst
.. _top-outline-6: top-outline-6.rst
.. _top-outline-7: top-outline-7.rst
.. _top-outline-8: top-outline-8.rst
.. _top-outline-9: top-outline-9.rst
.. _top-outline-10: top-outline-10.rst
.. _top-outline-14: top-outline-14.rst
.. _top-grt-5: top-grt-5.rst
.. _release-1: release-1.rst
