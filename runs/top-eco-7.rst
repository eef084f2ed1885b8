top-eco-7
=========

The ECO stage of commit "Release record: the release bars of release-2 ..."
on release-1's routed top, run as top-eco-4 was, with one change made for
this run only and not committed: the antenna repair on the global routes
was left out of flow/eco.tcl, so that the diode rounds would again leave a
net and the buffer split after them would run on a layout.

The rounds left south_data[103]_reg/D as in top-eco-4 and top-eco-5, and
the split took it:

::

   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 2 net violations.
   [INFO GRT-0015] Inserted 2 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   antenna net _06033_: 7 loads behind eco_antenna_buffer_0 at (1542.1, 825.7)
   nets routed again after the split: 1
   [INFO ANT-0002] Found 0 net violations.
   router markers after the ECO: 0

The sg13g2_buf_2 stands halfway along the 472 um Metal2 run and takes the
flip-flop's D pin and the six diodes beside it.

==============================  ===============  ===============
Figure (flow's extraction)      before the ECO   after the ECO
==============================  ===============  ===============
setup WNS, slow (ns)            -0.401           +0.119
hold WNS, fast, scan_en 0 (ns)  -0.018           +0.053
worst port register (ns)        +0.555           +0.369
nets over the antenna ratio     2                0
cells                           19,856           19,894
==============================  ===============  ===============

The stage took 1,180 s at 4 threads. The final stage and sign-off were not
run on this database.
