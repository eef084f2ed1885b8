lane-final-4
============

The lane rebuilt from its synthesized netlist by the flow of commit "Top
flow: spine from the router's tracks, ...", at 6 threads and 6 for detailed
routing (the counts that flow/settings.mk now pins for the lane). Against
lane-final-3, the setup and hold repairs after the tree and at global route
hold scan_en as sign-off's modes do, and a clock buffer's loads are split
above a fanout of 8 (none in the lane). The later scan stitching change adds
lockup latches at the top only; rerun on this lane it wrote the same
database, and the stages after it kept their hashes.

==========================  ==============  ==============
Figure                      lane-final-3    lane-final-4
==========================  ==============  ==============
cells                       36,573          36,572
cell area (um2)             499,974         499,965
setup WNS, slow (ns)        +0.718          +0.719
hold WNS, fast (ns)         +0.060          +0.061
clk latency, slow (ns)      1.62-2.22       1.62-2.23
router markers              0               0
detailed route and fill     624-751 s (a)   838 s (b)
==========================  ==============  ==============

(a) lane-final-1 to lane-final-3, 8 threads; (b) 6 threads.

Its views (LEF and one Liberty a corner, each corner in its own session) are
what the top reads from top-place-4 on.
