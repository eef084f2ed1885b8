top-cts-3
=========

The clock tree on `top-place-3 <top-place-3.rst>`_, with the settings of
top-cts-2 (sg13g2_buf_8, clusters of 8 within 150 um, 400 um between
buffers). The stage took 101 s, against 23 minutes at top-cts-2.

Two faults of the flow showed in its log and reports:

- The setup repair read the func constraints with scan_en free, so the
  8.70 ns period bound scan_en itself, a path that neither mode times
  (sign-off holds scan_en at 0 in func and 1 in scan_shift). It found 4,387
  endpoints at -7.4 ns, all scan enable pins and the lanes' scan_en, ended
  at -5.7 ns, and was the time sink of top-cts-2. Hold repair on the same
  view worked on scan_en's own tree (-0.44 ns left at
  core_reset_n_reg/SCE).
- The builder gave 14 gated branches no level above their clusters, so the
  first buffer of each drove 16 or 32 cluster buffers, against the kit's
  fanout limit of 8:

::

   clkbuf_0_u_drain_arb.output_clock/X         8     32    -24 (VIOLATED)
   clkbuf_0_u_north_station.merge_clock/X      8     32    -24 (VIOLATED)
   clkbuf_0_u_smp_in.spill_clock/X             8     16     -8 (VIOLATED)

Figures of its report, at the slow corner with scan_en at 0 as sign-off
holds it: setup +0.343 ns, hold +0.056 ns at fast, clk latency 4.18 to
5.29 ns (skew 1.10 ns), 1,503 clock buffers, 942 hold cells, 20,051 cells.
Setting -sink_clustering_levels 2 or -balance_levels changed nothing.

The flow now repairs setup with scan_en at 0 and hold once at 0 and once at
1, and splits a clock buffer's loads by place into groups of at most 8, each
behind a buffer of its own. Run on the same placement (exp C, 4 threads):
no fanout, slew or capacitance violation, setup +0.335 ns, hold +0.056 ns,
skew 1.10 ns, 34 added clock buffers, 875 hold cells, in 66 s.
