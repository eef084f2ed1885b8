top-eco-5
=========

The ECO stage of commit "ECO: antenna rounds with five diode iterations, as
at global route" on release-1's routed top, run as top-eco-4 was. Port
registers and timing came out as in top-eco-4 (worst port register +0.378
ns, setup +0.072 ns, hold +0.054 ns). The antenna rounds did not change:

::

   [INFO ANT-0002] Found 4 net violations.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   antenna_nets                            2            1

The net is _06033_, from _07406_ (sg13g2_o21ai_1) at y = 604.8 um to
south_data[103]_reg/D at y = 1,028.2 um, routed as 471.8 um of Metal2 down
the spine and 6.2 um of Metal3. Six diodes stood beside the flip-flop at the
end, and the ratio stayed 386.61 on Metal2. More iterations add no diode
once the checker counts the net as mended on its routes, and the next
detailed route lays the same Metal2 run again. The fix went ahead of the
detailed route (top-eco-6).
