grd_lane-signoff-3
==================

Two whole `signoff run` of the lane on lane-final-3, the database that
`grd_lane-signoff-1 <grd_lane-signoff-1.rst>`_'s hold miss led to (hold
margin 0.15 ns), after the bench's change for random starts (commit "Bench:
assertions off from time 0 until both resets have been low ...").

grd_lane-signoff-2, ``signoff run signoff/grd_lane.toml -j 6 --record``,
1,185 s. Every check passed but three, and those three failed only because
rows of signoff/pending no longer had a miss under them:

::

   FAIL  slack        30 of 32 items passed
         fail pending/hold/func/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   FAIL  gatesim      2 of 3 items passed
         fail pending/*: nothing fails under the pending row grd_lane:gatesim: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row grd_lane:record: remove the row

grd_lane-signoff-3, the same command with the rows removed, 1,218 s:

::

   figures: bench_samples_per_kcycle=438 bench_samples_per_kcycle_whole_run=421
            synth_cells=34786 die_area_um2=2.1107e+06 core_area_um2=2.0857e+06
            cell_area_um2=4.9997e+05 wire_length_um=1.4125e+06 power_mw=54.983
            period_ns=8.7 setup_slack_ns=0.45187 hold_slack_ns=0.055891
            timed_endpoints=10923 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS grd_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The random-start gate simulations now pass on the synthesized and the final
netlists. Setup slack is the worst over both modes and all corners (+0.452
ns); the flow's own report, at the slow corner in func, reads +0.718 ns.
DRC ran the kit's rules without density, with the SRAMs as black boxes.
lane-final-3 was then rebuilt as lane-final-4 by the flow of a later commit
(`lane-final-4 <lane-final-4.rst>`_), which is what the top places.
