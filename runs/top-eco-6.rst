top-eco-6
=========

The ECO stage on release-1's routed top, run as top-eco-4 was, with the
rerouted nets' antennas repaired on their global routes (five iterations at
the global route stage's 60% margin) before the detailed route, then the
diode rounds. This is the antenna step of commit "ECO: a late port register
far from any suitable clock net takes an early one ...".

::

   nets routed again: 20
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 3 net violations.
   [INFO GRT-0015] Inserted 6 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   router markers after the ECO: 0

==============================  ===============  ===============
Figure (flow's extraction)      before the ECO   after the ECO
==============================  ===============  ===============
setup WNS, slow (ns)            -0.401           +0.072
hold WNS, fast, scan_en 0 (ns)  -0.018           +0.054
worst port register (ns)        +0.555           +0.378
port registers over 0.40 ns     5                0
nets over the antenna ratio     2                0
==============================  ===============  ===============

The last round mended the net that top-eco-4 and top-eco-5 left, so the
diode rounds still carry the fix here and the step ahead of them only
halved what they started from. The commit therefore also splits a net that
the rounds leave with a buffer halfway, which takes its gates and diodes.
That split first ran in top-eco-7. The final stage and sign-off were not
run on this database; release-2 carries the changes.
