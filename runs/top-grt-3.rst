top-grt-3
=========

Global routing of `top-cts-5 <top-cts-5.rst>`_ with Metal4 at 90% of its
tracks. The first global route ended without overflow after 8 minutes,
about 35 of them rounds of overflow removal. The probes of the same tree
(five rounds, congestion allowed) showed where: before its rounds the
router's report listed 448 crowded gcells, most in the spine beside the north
pair station (x 1,560 to 1,630 um, y 1,900 to 2,300 um) and at the mouth
where the spine meets the north strip (y 3,000 um).

The incremental route after repair_design then spent over 11 minutes
dropping the tree's non-default rules from the drain arbiter's gated clock
nets, one net a round, and the run was stopped. The top's clock nets now
lose those rules before routing.

A placement at density 0.45 instead of 0.62 was tried on the same floorplan
(four threads, the rest unchanged): the first global route still had 10
overflows after five rounds, against none, and setup slack after the tree
was +0.129 ns against +0.572 ns. The density stays at 0.62.

top-grt-4
---------

The same tree routed with the rules taken off (216 nets): the stage took
51 s. The first global route ended without overflow after a few rounds,
repair added 93 hold cells, and antenna repair left no violation after
seven rounds (168 violations at first, beside 1,347 diodes at the lane
boundaries). At the slow corner on global-route parasitics: setup +0.624 ns,
hold +0.079 ns at fast, clk latency 3.12 to 4.24 ns, worst clock pin slew
0.117 ns, 21,462 cells. Detailed routing started from this database.
