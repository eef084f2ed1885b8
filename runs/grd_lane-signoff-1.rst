grd_lane-signoff-1
==================

The first whole `signoff run` of the lane, on the routed lane from the flow
(build/grd_lane/6_final.odb and 6_final.gds, the flow's stages through
detailed route, fill and streaming), with the RTL of commit "Register the
engine state beside the configuration handshake". Run as
``signoff run signoff/grd_lane.toml -j 6``; it took 1,230 s.

::

   SIGNOFF FAIL grd_lane (not signed off): 26 passed; failed: gatesim, slack, record
   figures: ... cell_area_um2=4.9645e+05 wire_length_um=1.4078e+06 power_mw=54.908
            period_ns=8.7 setup_slack_ns=0.71941 hold_slack_ns=-0.019454

Passed: lock, design, size, structure, equiv, rtl, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, bench, coverage,
mutants, corners, parasitics, electrical, clocks, sdc, constrained and
exceptions. DRC ran the kit's main and extra rules without density, with the
SRAMs as black boxes. The static drop was read with the supplies fed over
the lane's TopMetal1 pins, as a hardened block is fed.

Three checks failed.

slack. One hold path misses at the fast corner in both modes:

::

   fail hold/func/fast_1p32V_m40C: -0.019443 ns (at least 0),
        u_spread.active_last_reg/Q to finish[0]_reg/D; 1 of 5525 endpoints miss

The launch flop sits behind the clock gate of the spread's active-sample
registers and its branch of the tree, so it is clocked about 0.1 ns later
than the capture flop, and two gates follow it. The flow's own hold report
read -0.010 ns on this corner, inside its hold margin's reach, so the
repair after the tree left it. The next run raises the flow's hold margin
where a gated branch launches.

gatesim. Every run from the random and all-ones starts fails in its first
clock edge on an RTL assertion of the top level, which the lane's runs
simulate as RTL around the lane's netlist:

::

   [4000] %Error: grd_drain_arb.sv:273: Assertion failed in
          grd_tb.dut.u_drain_arb.credit_bound: 'assert' failed.

The assertions are disabled while the synchronized core reset is low, but
the two-stage synchronizer asserts that reset only on clock edges, so in the
first edges after a random start the internal reset can read high over a
random state. Whether the bench passes on the netlists after that point was
not seen, since each run stops at the first assertion. The fix belongs in the
RTL's reset path. A synchronizer that asserts asynchronously and releases on
the clock makes the block's internal reset low from the first instant the pin
is, but the registered copies that carry it to the lanes and inside each lane
start random too, and the lane's assertions are disabled on those. The reset
path must therefore assert asynchronously all the way to the registers that
the assertions use, and the lane's reset port is then an asynchronous input
with recovery and removal checks.

record. runs/signoff.csv has no row yet, since this run was not made with
``--record``.

Each miss stands in signoff/pending with its figure.
