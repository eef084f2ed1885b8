release-3.1
===========

The release run of release 3.1: ``make -j2 signoff`` from a clean clone of
commit "ECO: nets that the antenna repair on the global routes drew as
wires lose that drawing again ..." (806b075) with an empty build folder,
in one run, then ``make release-check``, ``make pictures``, ``make
integration-doc`` and ``make cell-reports`` on the same build folder. It
carries, against release-3, the top's flow holding its side of the lane pin
budgets with a 1.2 ns slew limit on data nets, the tile-end marker of the
drain (design review A5) with its bench case, the product vectors at the
end of the workload, proofs for every surviving mutant, and a route opens
check after every ECO stage.

Course of the run
-----------------

- A first run of commit "check-bench-vectors: ..." (068dbb2), started at
  02:38 UTC from a clean clone, signed off the lane (SIGNOFF PASS, 29
  passed) and ended ``make signoff`` with exit status 1: the top's
  sign-off failed routing, LVS and parasitics on two open nets.

  ::

     fail opens: 2 of 14569 signal nets open: smp_data[53] (port smp_data[53] on Metal2 at 1758.720 3114.220 um does not reach ANTENNA_1/A), smp_data[66] (port smp_data[66] on Metal2 at 1789.920 3114.220 um does not reach ANTENNA_12/A)

  The route stage's database had both nets whole. The top's ECO stage,
  with databases written after each of its steps, showed the cause: the
  incremental global router routed the two nets again without any change
  of their pins, so their detailed wires were gone; the antenna repair on
  the global routes then drew their global routes as wires to check them
  and left that drawing; and the detailed router took the drawing as
  routed and mended only its markers, so the ports were left off. The
  router's marker count was 0, and no check of the flow looked for opens.
- Commit 806b075 fixes the cause (every net without a wire before that
  antenna repair is left without one after it) and adds
  flow/route_opens.py, which joins each net's wire and pin shapes and runs
  after every ECO stage. On the first run's databases it found exactly the
  two nets that sign-off named, and none on either level's route stage.
  The ECO stage at 806b075, run again on the first run's routed top,
  removed the drawing from those two nets and passed the check; the final
  stage and a sign-off of that top (``--out``, not recorded) then passed
  routing, LVS and parasitics, with the die area goal alone open.
- The release run started from a new clean clone of 806b075 at 04:04:32
  UTC and ``make signoff`` ended at 05:24:51 with exit status 0
  (build/release/status: checks, both sign-offs and the hand-off exit 0).
  In this run the incremental global router of the top's ECO routed no
  unchanged net again, so the removal found no drawing (0 nets), and the
  route opens check passed at both levels (36,798 lane nets, 14,504 top
  nets).
- ``make release-check``, ``make pictures``, ``make integration-doc`` and
  ``make cell-reports`` followed on the same build folder, each with exit
  status 0, and the run ended at 05:46:42.
- A run of commit 2ffda40 on an earlier machine went through ``make
  signoff``, and the machine was replaced while its later steps ran; none
  of its files are used here.

The flow does not repeat exactly from run to run. The lane's clock tree
stage mirrored 15,982 cells in the first run and 15,983 in the release run
from the same placed database (the detailed placer's mirroring step, with
the stage's pinned thread count), and every later stage of both levels
differs from there: the first run's lane closed at +0.526 ns setup and
+0.026 ns hold, the release run's at +0.453 ns and +0.059 ns. The release
run's setup, hold, port skew and power at both levels equal those noted
from the run of 2ffda40. The cause inside the placer is not found.

Results
-------

=====================  ===========================================  ==========================================
Check                  grd_lane                                     grd_top
=====================  ===========================================  ==========================================
verdict                SIGNOFF PASS, 29 passed                      SIGNOFF OPEN, 29 passed, open: goals
--release              SIGNOFF PASS, 30 passed                      SIGNOFF FAIL, 30 passed, failed: goals
setup, hold            +0.453 ns, +0.059 ns                         +0.170 ns, +0.095 ns
port skew              0.231 ns                                     0.328 ns (clk), 0.011 ns (pclk)
IR drop                0.10% (VDD), 0.075% (VSS)                    0.41% (VDD), 0.36% (VSS)
power, workload        54.01 mW                                     231.4 mW
mutants                30 of 30, control 18 of 20 (106, 109)        29 of 30 (29), control 18 of 20 (92, 93)
coverage               100% of 397 lines and 105 branches           100% of 863 lines, 304 of 306 branches
cells                  36,671 (502,113 um2), 34,786 at synthesis    14,081 (371,061 um2), 8,794 at synthesis
die                    2,110,655 um2 (1,420.80 x 1,485.54 um)       9,798,660 um2 (goal 9,280,000, open)
worst slew, slow       0.316 ns (limit 0.595)                       0.965 ns at _9372_/A (limit 2.507 of the
                                                                    kit, 1.2 of the flow's data nets)
=====================  ===========================================  ==========================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail die_area_um2: 9.7987e+06 (at most 9.28e+06) [open: ...]
   SIGNOFF OPEN grd_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top's two uncovered branches are the drain arbiter's cases of a lost
and a repeated tile-end marker (grd_drain_arb.sv, lines 298 and 302), which
only ``make bench-beat-loss`` reaches, outside the sign-off's bench.

The top in the flow, each figure at slow for setup and at fast for hold:

==============================  =========  =========  ============================
Stage                           Setup      Hold       Other
==============================  =========  =========  ============================
global route                    +0.134     +0.147     0 overflow, 370,384 um2
ECO, check on extraction        +0.132     -0.034     0 antenna nets, port
                                                      registers 0.722 ns from
                                                      the mean
ECO, after repair               +0.093     +0.068     371,061 um2, route opens 0
final stage                     +0.132     +0.068     14,081 cells
sign-off                        +0.170     +0.095     port skew 0.328 ns
==============================  =========  =========  ============================

Own checks (``make checks``) on the same layouts all pass: xprop, scan
(lane 2 chains, top 5), flat timing (setup +0.302 ns at slow, hold +0.068
ns at fast, both modes; worst slew on the top's data nets 0.965 ns at
_9372_/A at slow), the lost-beat bench case, clock boundary (lanes 55.3%,
top logic 31.7%), TopMetal2 spacing, current density, and the pin order,
port budgets and lane boundary comparison:

::

   func       functional, 167 in 142 out   alone        1.474     1.798     0.139     0.110
   func       functional, 167 in 142 out   u_lane0      2.992     3.964     0.324     0.213
   func       functional, 167 in 142 out   u_lane1      3.080     4.392     0.341     0.229
   func       functional, 167 in 142 out   u_lane2      3.055     5.465     0.462     0.222
   func       functional, 167 in 142 out   u_lane3      3.412     5.071     0.461     0.183
   scan_shift scan, 2 in 2 out             alone       14.495    14.298     0.158     0.383
   scan_shift scan, 2 in 2 out             u_lane2     18.144    16.829     0.704     0.704
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets

u_lane1's functional outputs, at 0.662 ns in release-3, keep 4.392 ns in
the flat design against 1.798 ns for the lane alone.

The hand-off wrote 28 files (265.2 MB, build/handoff/MANIFEST.csv). The
pictures, the integration guide's pin table (doc/integration_pins.rst) and
the cells by kind of doc/plan.rst (Size as placed) come from this run.
The lane's timing views give a mean register clock arrival of 1.7667 ns at
slow, 1.1239 ns at typical and 0.7540 ns at fast from the lane's clock pin.

Not checked: the die area goal is open. The proofs of ``make formal``, the
self-tests and the model tests are not part of ``make signoff``; they ran in
a CI run (.ci/run with an empty HOME) on a clean clone of the release
commit, which ended with exit status 0.
