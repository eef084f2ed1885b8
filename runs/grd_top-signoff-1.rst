grd_top-signoff-1
=================

The first whole `signoff run` of the top, on top-final-1: the top routed
from top-grt-4 (detailed routing ended with no marker and no antenna after
one round of antenna repair), with the four lanes of lane-final-4 from
their views and GDS. ``signoff run signoff/grd_top.toml -j 14 --record``,
990 s:

::

   SIGNOFF FAIL grd_top (not signed off): 27 passed; failed: equiv, rtl, electrical

Passed among the rest: drc (the kit's rules without density, lanes' and
SRAMs' GDS merged; 0 violations), lvs, routing, antenna, grid, ir, slack
(setup +0.038 ns and hold +0.009 ns, worst over modes and corners, with the
lanes timed by their views), clocks (clock-pin slew 96.8 ps at typical),
crossings (69), gatesim (18 runs), power (235.1 mW, 220.0 of it the lanes'
own runs), mutants (29 of 30, control 90%), coverage (100% lines and
branches) and levels (the lane's whole run passed on the same GDS and RTL).
The static drop was 0.43% (5.1 mV), fed at both ends of each of the 41
TopMetal2 straps of each net (82 points a net).

The three failures, and what the flow now does about each:

::

   electrical  slew/func/slow_1p08V_125C: 3 pins over; worst
               u_north_station.g_stage[0].u_fifo.g_entry[0].u_gate.u_cell/GATE 2.786 ns (at most 2.507)
               capacitance/func/slow_1p08V_125C: 7 pins over; worst place9829/X 332.1 fF (at most 300)
   equiv       macros: 8 of 692 macro inputs differ from the synthesised netlist: u_lane3/scan_in[1], ...
   rtl         registers: 138 of 4362 registers' next states differ from the RTL: credit[1], ...

- electrical: the slew miss is a FIFO entry's gate enable, long and loaded
  with an antenna diode that detailed routing added; the capacitance misses
  are placement buffers on long spine nets. The top's repair at global route
  now keeps 40% from the limits, against 20%.
- equiv: the lanes' scan_in pins are tied low in the RTL and driven by the
  chains in the layout; they are now listed as inserted ports.
- rtl: Yosys's fsm pass had recoded the drain arbiter's lane states, and the
  registers behind them found no partner. Synthesis now keeps the RTL's
  encoding (-nofsm); the lane's netlist is the same either way.

The figures were written to runs/signoff.csv by this run and replaced by
those of the next whole run.
