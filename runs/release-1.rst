release-1
=========

The release run: both levels from a clean checkout to GDS, sign-off of each
with ``--record``, the project's own checks and the hand-off views, by
``make -j2 signoff`` in a fresh clone of main with an empty build folder
(SIGNOFF_JOBS 7, the thread counts of flow/settings.mk). Then ``make
release-check``, the release bars at both levels.

Course of the run, from the first stage on an empty build folder at
06:17:52 UTC to the end of ``make signoff`` at 07:58:18 (100 minutes):

- The flow started at commit "Pending: the top's die area goal ...". It was
  stopped at the top's detailed route at 06:56 and started again at commit
  "ECO: the top's inputs are repaired for hold against a mean clock arrival
  0.15 ns earlier ...", as ``make -j2 signoff``; every stage whose inputs
  had not changed was kept, and the lane's ECO check, the top's detailed
  route and everything after it ran again.
- The bench change of commit "Bench: a kernel write must not end before its
  word can be in every table" came in before the top's sign-off. It changes
  no flow input, so no stage ran again; the lane's sign-off, which had
  passed at the earlier commit, was run once more at this one, with
  ``../shared`` present for the lock, and that is its recorded run.
- The release bars ran at commit "Pending: the lanes' output budgets in the
  flat design ...", and the hand-off views were written again at "Hand-off:
  one SPEF a corner ...". Neither changes a flow input.

Results:

================================  =====================================================
Item                              Result
================================  =====================================================
grd_lane sign-off                 SIGNOFF PASS, 29 passed; setup +0.707 ns, hold +0.057 ns
grd_top sign-off                  SIGNOFF FAIL, 28 passed; clocks failed, goals open
grd_lane ``--release``            SIGNOFF PASS, 30 passed
grd_top ``--release``             SIGNOFF FAIL, 29 passed; clocks and goals failed
own checks (``make checks``)      all pass but the lanes' output budgets in the flat design
hand-off (``make handoff``)       24 files, 290.8 MB, build/handoff/MANIFEST.csv
================================  =====================================================

The top's sign-off, on top-final-6 after its ECO (outline of
top-outline-3):

::

   figures: synth_cells=11131 die_area_um2=9.7987e+06 cell_area_um2=4.7095e+05
            wire_length_um=2.1731e+06 power_mw=236.79 period_ns=8.7
            setup_slack_ns=0.1184 hold_slack_ns=0.12929 timed_endpoints=19086
   FAIL  clocks  fail port_skew/func/slow_1p08V_125C/clk: 0.55522 ns (at most 0.5),
                 smp_ready_reg/CLK at 5.636, mean 5.081; 2 of 354 port registers over
   OPEN  goals   die_area_um2 9.7987e+06 (at most 9.28e+06)
   SIGNOFF FAIL grd_top (not signed off): 28 passed; failed: clocks; open: goals

Passed among them: drc (862 rules, 0 markers), lvs, routing (0 opens,
shorts or rule violations), antenna, electrical (worst 259.8 fF, 1.858 ns
slew), slack, ir (0.46% on VDD, 0.37% on VSS), power (236.8 mW on the
workload), gatesim, equiv, rtl, crossings, coverage (100% of 796 lines and
280 branches) and mutants (29 of 30, control 19 of 20). The port skew miss
is now a row of signoff/pending; the run itself was recorded before it.

The top in the flow: the clock tree read setup +0.150 ns, global route
-0.031 ns without overflow, and the routed layout -0.401 ns at slow with
two nets over the antenna ratio. The ECO found 5 misses, resized cells,
added 16 hold cells and 4 diodes, rerouted the changed nets and ended with
setup +0.118 ns, hold +0.053 ns (against the earlier mean of the ports) and
no antenna net. The final stage reports the enable slack of every clock
gate at slow in func (build/LEVEL/reports/6_final_clock_gates.txt):

::

   grd_top, 36 gates                               grd_lane, 40 gates
     0.351  u_smp_in.u_head_gate.u_cell/GATE          1.493  u_kw_gate.u_cell/GATE
     0.660  u_smp_in.u_spill_gate.u_cell/GATE         2.032  u_config_gate.u_cell/GATE
     0.774  u_drain_arb.u_output_gate.u_cell/GATE     2.243  u_spread.u_active_gate.u_cell/GATE
     ...                                              ...
     7.784  u_apb.u_capture_gate.u_cell/GATE
Tie sharing removed 3,588 of the top's tie cells, and 19,876 cells remain.

The project's own checks on the same layouts:

======================  ===========================================================
Check                   Result
======================  ===========================================================
check-xprop             passes
check-scan              passes: lane 2 chains, top 5 chains through the lanes
check-flat-timing       passes: setup +0.118 ns at slow, hold +0.066 ns at fast
check-clock-boundary    runs: lanes 55.2%, top logic 39.5% of the area outside them
check-tm2-spacing       passes
check-em                passes at both levels (lane worst 18.8% of the limit)
check-pins-budgets      pin order and port budgets as documented; the lanes' output
                        budgets in the flat design fail (u_lane2 0.359 ns out of its
                        output registers against 1.717 ns alone)
======================  ===========================================================

::

   lane         setup in  setup out    hold in   hold out
   alone           1.491      1.717      0.120      0.127
   u_lane2         2.320      0.359      0.367      0.192
   FAIL u_lane2 setup out slack 0.359 ns in the flat design, 1.717 ns for the lane alone at its budget

The flow's own static drop of the top (1.60% on VDD, fed at the same 82
points) is not reconciled with sign-off's 0.46%; sign-off's is the one held
to the limit.
