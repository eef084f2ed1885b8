release-4.0
===========

The release run of release 4.0: ``make -j2 signoff`` from a clean clone of
commit "Top: the strip-less floorplan is the default ..." (1fa14da) with an
empty build folder, in one run, then ``make release-check``, ``make
pictures``, ``make integration-doc`` and ``make cell-reports`` on the same
build folder. It carries, against release-3.1, the lane's tie cells shared
by nearby pins with the lane's outline derived again from them, the top
without the north strip on a spine of 270.72 um with the channel and the
south margin at one row each, and the top's routing kept out of the
channels and from between the lanes and the die's edges (top-grt-5).

Course of the run
-----------------

- The run started at 08:41:40 UTC. The lane's stages ran from 08:42 to
  08:59 (detailed route 11 minutes, 0 router markers; the ECO found no
  miss and copied the routed database through), and the top's from 09:01
  to 09:30 (detailed route 20 minutes, 0 router markers; the ECO repaired
  8 misses). ``make signoff`` ended at 09:48:32 with exit status 0
  (build/release/status: checks, both sign-offs and the hand-off exit 0).
- The route opens check passed at both levels (33,835 lane nets, 14,493
  top nets).
- ``make release-check``, ``make pictures``, ``make integration-doc`` and
  ``make cell-reports`` followed on the same build folder, each with exit
  status 0, and the run ended at 10:04:49.

The lane's stages gave the same figures as the lane run that preceded the
release on this machine from the same inputs (sign-off setup +0.389 ns and
hold +0.051 ns, 53.81 mW in both), and the top's global route the same as
top-outline-17 (+0.118 ns and +0.105 ns, 0 overflow after 5 rounds).

Results
-------

=====================  ===========================================  ==========================================
Check                  grd_lane                                     grd_top
=====================  ===========================================  ==========================================
verdict                SIGNOFF PASS, 29 passed                      SIGNOFF PASS, 30 passed
--release              SIGNOFF PASS, 30 passed                                  SIGNOFF PASS, 31 passed
setup, hold            +0.389 ns, +0.051 ns                         +0.087 ns, +0.095 ns
port skew              0.299 ns                                     0.408 ns (clk), 0.040 ns (pclk)
IR drop                0.10% (VSS), 0.078% (VDD)                    0.41% (VDD), 0.35% (VSS)
power, workload        53.81 mW                                     231.2 mW
mutants                30 of 30, control 18 of 20 (106, 109)        29 of 30 (29), control 18 of 20 (92, 93)
coverage               100% of 397 lines and 105 branches           100% of 863 lines, 304 of 306 branches
cells                  33,702 (478,287 um2), 34,786 at synthesis           14,224 (375,300 um2), 8,794 at synthesis
die                    2,067,690 um2 (1,420.80 x 1,455.30 um),      9,271,326 um2 (3,132.48 x 2,959.74 um),
                       goal 2,111,000                               goal 9,280,000
worst slew, slow       0.394 ns (limit 0.595)                       1.067 ns at u_north_station.g_stage[0]
                                                                    .u_fifo.push_data[31]_reg/D (limit 2.507
                                                                    of the kit, 1.2 of the flow's data nets)
=====================  ===========================================  ==========================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   goals die_area_um2 | 9.2713e+06 (at most 9.28e+06)
   SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's two uncovered branches are the drain arbiter's cases of a lost
and a repeated tile-end marker (grd_drain_arb.sv, lines 298 and 302), which
only ``make bench-beat-loss`` reaches, outside the sign-off's bench.

The top in the flow, each figure at slow for setup and at fast for hold:

==============================  =========  =========  ============================
Stage                           Setup      Hold       Other
==============================  =========  =========  ============================
clock tree                      +0.278     +0.068     13,811 cells, 1,180 clock
                                                      buffers
global route                    +0.118     +0.105     0 overflow, 374,499 um2
ECO, check on extraction        -0.090     -0.060     8 misses, 0 antenna nets
ECO, after repair               +0.087     +0.056     375,300 um2, route opens 0
final stage                     +0.087     +0.086     14,224 cells
sign-off                        +0.087     +0.095     port skew 0.408 ns
==============================  =========  =========  ============================

Own checks (``make checks``) on the same layouts all pass: xprop, scan
(lane 2 chains, top 5), flat timing (setup +0.087 ns at slow, hold +0.059
ns at fast, both modes; worst slew on the top's data nets 1.067 ns at
slow), the lost-beat bench case, clock boundary (lanes 55.3%, top logic
46.9%), TopMetal2 spacing, current density, and the pin order, port
budgets and lane boundary comparison:

::

   func       functional, 167 in 142 out   alone        1.464     1.802     0.117     0.086
   func       functional, 167 in 142 out   u_lane0      2.749     3.750     0.468     0.171
   func       functional, 167 in 142 out   u_lane1      2.532     3.791     0.529     0.175
   func       functional, 167 in 142 out   u_lane2      3.797     4.645     0.475     0.154
   func       functional, 167 in 142 out   u_lane3      4.085     4.745     0.424     0.175
   scan_shift scan, 2 in 2 out             alone       14.528    14.296     0.149     0.329
   scan_shift scan, 2 in 2 out             u_lane2     17.207    16.777     0.574     0.574
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets

The floorplan check belongs to CI's checks, not to ``make checks``. Run
on this run's placed databases after the run (``make check-floorplan``),
it passed every item at both levels but one at the top, which it prints as
open since tb/pending lists it: the spine's cut rule (484 signals at y
2,191 um against 382 tracks).

The hand-off wrote 28 files (build/handoff/MANIFEST.csv). The pictures, the
integration guide's pin table and the cells by kind of the Covellite-GRD
plan (Size as placed) come from this run; the pin table
was written again from the same database after the run, with the margins
of the south and north edges told apart (scripts/pin_table.py). The
lane's tie sharing removed 2,802 of its 3,513 tie cells, leaving 711, and
the top's 2,985 of 3,606; the top's routed layout holds 637.

Not checked in this run: the proofs of ``make formal``, the self-tests and
the model tests are not part of ``make signoff``. They ran in a CI run
(.ci/run with an empty HOME, 10:09 to 10:28 UTC) on a clean clone of the
records commit "Release 4.0 records: ..." (2d8564a), which ended with exit
status 0; in that run the floorplan check counted 494 signals across the
spine's cut of CI's own placed top, and printed the item as open. The
top's wire estimates were not fitted again to this floorplan (README, open
items).
