grd_top-signoff-2
=================

The whole `signoff run` of top-final-3: the -nofsm netlist, the spine of
340.8 um (top-place-6: 442 signals through the cut's 480 tracks), a hold
margin of 0.15 ns (1,659 hold cells at the tree), a 40% repair margin at
global route and the channel's TopMetal2 pair and pins taken out. Detailed
routing ended with no marker and no antenna. ``signoff run
signoff/grd_top.toml -j 14 --record``, 925 s:

::

   SIGNOFF FAIL grd_top (not signed off): 25 passed; failed: equiv, rtl, slack, clocks, electrical

Passed: drc (0), lvs, routing, antenna, grid, ir (0.41%, 4.9 mV, fed at the
82 strap ends of each net), power (235.6 mW), mutants (29 of 30, control
90%), coverage, gatesim, crossings, levels and the rest. Setup +0.286 ns.

- equiv and rtl could not run: the lanes' scan_in pins, listed under
  [[inserted]] ports, match no port (the entry takes ports only). The entry
  is withdrawn, and the stitching now reaches each lane's scan_in through
  an AND with scan_en, so that the pins read 0 as in the RTL.
- slack: hold -0.046 ns at fast in both modes, from u_lane3/drn_valid to
  south_valid_reg/D, 3 of 9,326 endpoints (0.087 ns in all).
- clocks: the first stage of the core reset synchronizer is clocked 0.92 ns
  after the mean at slow (0.67 ns at typical, 0.53 ns at fast), against 0.5
  ns for registers on port paths: the buffer that the tree stage put beside
  its clock pin for slew adds to a branch that was late already.
- electrical: three drivers over 300 fF (response_data[7]_reg/Q 321.9 fF,
  the configuration response on its way to the APB side), and one repeater
  from the repair at global route driving 25 pins (wire13523/X). The top's
  repair at global route now sets the kit's fanout limit of 8.

The project's own checks on this run: flat timing (setup +0.286 ns at slow,
hold -0.052 ns at fast out of u_lane3, the same miss as above), skew across
the lane boundary, current density (within the LEF's limits, worst 24% on
Metal1) and TopMetal2 spacing all ran; flat-1 in the runs table.
