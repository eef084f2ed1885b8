grd_top-signoff-3
=================

The whole `signoff run` of top-final-4, the top's current database: the
flow of commit "Scan: each lane's scan input behind an AND with scan_en;
..." on the floorplan of top-place-6, the lanes of lane-final-4. Detailed
routing ended with no marker after three rounds of antenna repair, with
three nets still over the ratio in the router's own check. ``signoff run
signoff/grd_top.toml -j 14 --record``, 915 s:

::

   figures: synth_cells=11131 die_area_um2=9.9751e+06 cell_area_um2=4.8463e+05
            wire_length_um=2.0241e+06 power_mw=235.57 period_ns=8.7
            setup_slack_ns=-0.88412 hold_slack_ns=0.0166 timed_endpoints=19086
   SIGNOFF FAIL grd_top (not signed off): 26 passed; failed: antenna, slack, clocks, electrical

Passed: equiv and rtl (the lanes' scan inputs now read 0 while scan_en is
0, and the state machines keep the RTL's encoding), drc (0), lvs, routing,
grid, ir (0.41%, 4.90 mV, fed at the 82 strap ends of each net), power
(235.6 mW, 220.0 of it the lanes' own runs), gatesim, crossings, bench,
coverage (100%), mutants (29 of 30, control 90%), clock-pin slew (98.7 ps at
typical), levels and the rest. Hold +0.017 ns.

Failed, each now a row of signoff/pending:

::

   antenna     3 nets break an antenna rule: u_south_station.g_stage[0].u_fifo.push_data[16]
               on Metal4 at place9389/A (ratio 309.98, at most 200.00), net9343 (200.99), net9355 (202.29)
   slack       setup/func/slow_1p08V_125C: -0.88412 ns, head_data[89]_reg/Q to
               u_smp_in.u_head_gate.u_cell/GATE; 3 of 9370 endpoints miss, by 1.843 ns in all
   clocks      port_skew/func/slow_1p08V_125C/clk: 0.68046 ns (at most 0.5),
               u_core_reset_sync.meta_reg/CLK at 4.709, mean 4.029
   electrical  capacitance/func/slow_1p08V_125C: 4 pins over; worst request_strb[0]_reg/Q 373.7 fF
               (at most 300), response_data[7]_reg/Q 323.2 fF; also at typical and in scan_shift

Against grd_top-signoff-2 on top-final-3, the hold miss out of the lanes
and the fanout miss are gone, and the setup miss at the skid buffer's clock
gate is new: global route had read +0.069 ns there, and the extracted
layout reads -0.884 ns.

The project's own checks on this run (make checks):

- flat timing (flat-2): setup -0.884 ns at slow on the same three paths,
  hold -0.011 ns at fast on a path of the top's own (the lanes' boundary
  paths hold +0.068 ns at worst); into the lanes' input registers +1.60 to
  +2.40 ns and out of their output registers +1.41 to +1.68 ns at slow,
  against +1.49 and +1.72 ns for the lane alone at its port budgets of 5.2
  ns; inside each lane setup unchanged and hold 0.008 to 0.009 ns better
  than alone.
- clock boundary: each lane's clock pin at 1.57 to 1.95 ns (slow), its
  boundary registers at 2.85 to 4.00 ns, the top's registers on those paths
  at 2.60 to 4.25 ns, with path skews of -1.40 to +0.83 ns at slow; lane
  utilization 55.2% (cells 34.9% of the lane), top logic 35.4% of the area
  outside the lanes.
- current density: within the technology LEF's DC limits on every segment
  of both levels (top worst 23.3% on Metal1, 14.2% on TopMetal1, 9.4% on
  TopVia2; lane worst 18.8% on Metal1).
- TopMetal2 spacing: passes; scan shift: five chains of the top (four of
  3,603 registers through the lanes, one of 73 in pclk) and the lane's two
  shift clean; four-state reset simulation: passes.
