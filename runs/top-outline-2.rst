top-outline-2
=============

Second outline tried against the die area goal. The spine is sized for the
structural cut at the flow's track use of 0.375: 325 signals (the sample
broadcast, the drain chain, the configuration and control), 230.9 um, and
the output buffer's entries and the grid output register are fenced in the
north strip, so that the output buffer's read selects no longer cross the
cut. Die 3,092.64 x 3,114.72 um (9,632,708 um2). Four threads,
``make grd_top-grt grd_top_SPINE_SIGNALS=325 grd_top_STRIP_FENCE=...``.

The cut count (flow/cut_count.py on the placed database) fell at the strip
but not in the spine: the read selects of the output buffer are unnamed
cells that stay below the strip, and the pair stations and FIFOs beside the
north lanes carry as many signals.

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
below the north strip   101        57     72             8        168    406
north lanes, middle     111        94     86             5        118    414
channel                 103        147    73             26       37     386
======================  =========  =====  =============  =======  =====  =====

The clock tree read -1.685 ns of setup (TNS -18.9 ns) with a skew of 2.2 ns
at slow. Global routing ran its 50 rounds of overflow removal (17 minutes)
and ended with overflow, most of it horizontal, as routes through the full
spine took detours over the lanes, where the top has no tracks:

::

   Metal2          104727         57229           54.65%             1 /  2 / 1941
   Metal3          180286        108566           60.22%             5 /  1 / 7942
   Metal4          275725        131037           47.52%             1 /  3 / 708
   Metal5          304496         87350           28.69%             6 /  1 / 2292
   TopMetal1          42897         12991           30.28%             0 /  1 / 56
   Total           908131        397173           43.74%            13 /  8 / 12939
   [ERROR GRT-0116] Global routing finished with congestion.

A spine of 189.6 um with the same fence (325 signals at 0.46 of every
vertical track) was started as well and stopped at the 25th round of
overflow removal, since the wider spine had not routed.
