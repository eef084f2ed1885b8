release-2
=========

The second release run: both levels from a clean clone of main with an empty
build folder, ``make -j2 signoff`` (SIGNOFF_JOBS 7, the thread counts of
flow/settings.mk), then sign-off of the top, ``make checks`` and ``make
handoff`` by the recipe lines of ``make signoff``. It carries three changes
against release-1: the lane's scan ports keep 40% of the period, the ECO
brings port registers back to the mean clock arrival on the extracted
layout, and the top's clock tree stage no longer moves port registers far
from their logic.

Course of the run
-----------------

The flow started at 09:26:40 UTC at commit "ECO: port registers back to
within 0.40 ns of the mean clock arrival on the routed database". It was
stopped and started again six times as runs of its own showed faults; every
stage whose inputs had not changed was kept each time.

- 09:33, in the lane's detailed route, for commit "ECO: antenna rounds
  repair with the global route stage's ratio margin" (top-eco-4), and
  09:49, in the lane's ECO, for "ECO: antenna rounds with five diode
  iterations, as at global route" (top-eco-5).
- The lane's ECO check found hold at -0.002 ns, which the new lane
  constraints left after routing; the repair session mended it and the lane
  was signed off (first lane sign-off, SIGNOFF PASS, 29 passed).
- The top's global route ended 4 over after 50 rounds (capacity 21, demand
  22 in the north strip above u_lane0's corner at the spine, and a gated
  clock branch of the drain arbiter through the lane's blocked gcells).
  Commit "Top global route: Metal3 keeps 60% of its tracks" routed it with
  no overflow, but the clock tree stage had moved 15 port registers to leaf
  nets up to 3.5 mm away, and global route read -0.844 ns (grd_ready to
  u_drain_arb.free_count[4]_reg on a 0.2 pF wire).
- Commit "Clock tree: port registers take an earlier clock net nearby
  instead of moving to a far leaf" changed flow/cts.tcl, which the lane's
  tree stage also hashes, so the lane ran again from its tree. Its ECO code
  had changed in between, and the lane came out different (setup +0.409 ns
  against +0.453 ns), so it was signed off again at that commit (second
  lane sign-off, SIGNOFF PASS, 29 passed), and that is its recorded run.
  The lane's ECO was run twice more for later commits and reproduced the
  same netlist and parasitics each time.
- The top's routed layout left the core reset synchronizer 1.524 ns after
  the mean, with no clock net near it in time. Commit "ECO: a late port
  register far from any suitable clock net takes an early one through
  buffers ..." added flow/port_chain.tcl; the ECO then stopped twice with
  GRT-0703 in setup repair, mended by "ECO: clock nets that the port
  register steps change lose their wires ..." and "ECO: setup repair keeps
  the routed layout's buffers ...". At that last commit the top's ECO was
  run by the stage's two recipe lines beside the lane's ECO (to run both at
  once), its stage hash written by the recipe's own command, and ``make
  top-final`` then ran only the final stage and the GDS.
- The top's first sign-off at that commit failed clocks on its own pending
  row (port skew, which now passed: "nothing fails under the pending row
  ... remove the row"). It was stopped, the row removed by commit
  "Pending: port skew of the top passes ...", and sign-off run again.

Results
-------

================================  =====================================================
Item                              Result
================================  =====================================================
grd_lane sign-off                 SIGNOFF PASS, 29 passed; setup +0.409 ns, hold +0.057 ns
grd_top sign-off                  SIGNOFF OPEN, 29 passed; open: goals (die area)
own checks (``make checks``)      all pass
hand-off (``make handoff``)       28 files, 288.2 MB, build/handoff/MANIFEST.csv
grd_lane ``--release``            SIGNOFF PASS, 30 passed
grd_top ``--release``             SIGNOFF FAIL, 30 passed; failed: goals (die area)
================================  =====================================================

The hand-off now holds the top's abstract and its timing views at slow,
typical and fast, each corner written in a session of its own; the check of
``make handoff`` found every clock-to-output arc of the fast view below the
typical one and the typical below the slow one (338 arcs).

The top's sign-off:

::

   figures: ... die_area_um2=9.7987e+06 core_area_um2=9.665e+06 cell_area_um2=4.6689e+05
            wire_length_um=2.0692e+06 power_mw=236.54 period_ns=8.7 setup_slack_ns=0.11513
            hold_slack_ns=0.094442 timed_endpoints=19086 ...
   PASS  clocks       16 of 16 items passed, 276 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 9.7987e+06 (at most 9.28e+06) [open: ...]
   SIGNOFF OPEN grd_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Port skew, the one check that release-1 failed, reads 0.319 ns at worst
(limit 0.5). Among the other checks: drc (0 markers), lvs, routing,
antenna, electrical, slack, ir (0.42% on the worse rail), power (236.5 mW
on the workload, 219.7 of it the four lanes' own runs), gatesim, equiv,
rtl, crossings, coverage (100% of lines and branches) and mutants (29 of
30, control 19 of 20; lane 30 of 30, control 18 of 20). A later clean
rebuild of commit "Runs: top-eco-7 ..." gave the top's control mutants as
18 of 20 (survivors 91 and 92): the tool's follow-up proof of mutant 91 has a
processor-time cap, within which it ended in this run and not in that one
(mutants-1).

The top in the flow, each figure at slow for setup and at fast for hold:

==============================  =========  =========  ============================
Stage                           Setup      Hold       Other
==============================  =========  =========  ============================
placement                       +1.343     -0.530     before hold repair
clock tree                      +0.038     +0.127     13 port registers over 0.40 ns, 12 mended
global route                    +0.050     +0.147     no overflow
detailed route (ECO check)      -0.156     -0.109     1 antenna net; core reset synchronizer +1.524 ns
ECO                             +0.115     +0.051     no antenna net; worst port register -0.319 ns
final                           +0.115     +0.097     19,632 cells; 282.4 mW and 1.49% drop in the flow
==============================  =========  =========  ============================

The ECO clocked the core reset synchronizer from net11202, 0.632 ns early
and 235 um away, through five buffers, resized two cells and added 83 hold
cells, and repaired the rerouted nets' antennas on their global routes (11
diodes) before the detailed route, which ended with no antenna net and no
marker.

The project's own checks on the same layouts:

::

   func         slow        0.115      0.000      0.185      0.000
   func         fast        2.665      0.000      0.031      0.000
   scan_shift   slow       15.880      0.000      0.185      0.000
   scan_shift   fast       18.315      0.000      0.031      0.000
   PASS check-flat-timing: no negative slack in either mode at either corner

   mode       ports                        lane      setup in setup out   hold in  hold out
   func       functional, 167 in 142 out   alone        1.472     1.840     0.140     0.106
   func       functional, 167 in 142 out   u_lane2      2.248     1.967     0.405     0.272
   scan_shift scan, 2 in 2 out             alone       14.494    14.326     0.159     0.369
   scan_shift scan, 2 in 2 out             u_lane0     17.229    16.633     0.712     0.712
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets

check-xprop, check-scan (lane 2 chains, top 5), check-clock-boundary (lanes
55.3%, top logic 39.1%), check-tm2-spacing and check-em pass as well.

==============================  ===============  ===============
Figure                          release-1        release-2
==============================  ===============  ===============
top port skew, sign-off (ns)    0.555            0.319
top setup / hold (ns)           +0.118 / +0.129  +0.115 / +0.094
lane setup / hold (ns)          +0.707 / +0.057  +0.409 / +0.057
flat setup / hold (ns)          +0.118 / +0.066  +0.115 / +0.031
lane boundary, worst output     0.359 (scan_out  1.967 against
in func (ns)                    in func) fails   1.840, passes
top cells                       19,876           19,632
==============================  ===============  ===============

The release bars (``signoff run --release``, the recipe of ``make
release-check`` with 5 jobs a level, both levels at once) then gave:

::

   SIGNOFF PASS grd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 9.7987e+06 (at most 9.28e+06) [open: ...]
   SIGNOFF FAIL grd_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The lane's setup fell from +0.707 to +0.409 ns with its new constraints and
layout; the lane is no longer the database of lane-final-4.
