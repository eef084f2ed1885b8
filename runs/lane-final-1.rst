lane-final-1
============

The first routed lane: detailed routing ended with no marker in 10.5 minutes
on 8 threads, and no antenna was left. Timing on the extracted parasitics then
read setup +0.750 ns but hold -0.091 ns, and the log held over a thousand
lines such as:

::

   [WARNING STA-1652] 6_final.spef line 1271769, pin sram_hold_12410890:8 not found.

The pass that puts delay at the SRAM inputs named each cell and its new net
alike (sram_hold_N), and insert_buffer appends the same number to both. An
instance and a net then shared a name, the SPEF reader took the net's inner
nodes for pins of the instance, and those nets were timed without their
wires. The cells and nets now have distinct stems (sram_hold and
sram_hold_net), and the warning is gone.

=============================  ========  ========
Figure                         Before    After
=============================  ========  ========
STA-1652 warnings              over 1k   0
setup WNS, slow (ns)           +0.750    +0.735
hold WNS, fast (ns)            -0.058    -0.063
hold WNS, slow (ns)            -0.091    -0.068
=============================  ========  ========

The hold misses that remained are the subject of
`lane-final-2 <lane-final-2.rst>`_.
