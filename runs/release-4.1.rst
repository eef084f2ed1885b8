release-4.1
===========

The release run of release 4.1: ``make -j2 signoff`` from a clean clone of
commit "README: checks and hand-off of another top ..." (151d62e) with an
empty build folder, in one run, then ``make release-check``, ``make
pictures``, ``make integration-doc`` (from the ECO'd top), ``make
cell-reports``, the fault cases on release 4.0's RTL with the self-test and
the proofs on the patched copy, the model's tests and the Murphi models, on
the same build folder. Release 4.1 is release 4.0 with a functional ECO on
its routed top: the drain arbiter's credit echo (interface specification,
Credit recovery), made by the ECO stage of eco/eco.mk and signed off by
signoff/grd_top_eco.toml.

Course of the run
-----------------

- The run started at 13:36:01 UTC. The lane's stages ended at 13:56 and the
  top's at 14:26 (release 4.0's top ECO again repaired 8 misses; 0 router
  markers at both levels). The top's routed database is byte for byte the
  one that the ECO's development runs started from (runs/eco-1.rst), and
  the lane and the top gave release-4.0's sign-off figures exactly.
- The ECO stage patched the same 53 pins as eco-5 (156 cells added and 105
  removed by the patch), routed with 0 markers, and its final stage gave
  eco-5's figures. Its GDS was written at 14:48, and ``make
  eco-frozen-list`` found the committed frozen list equal to the ECO's.
- ``make signoff`` ended at 15:06:27 with exit status 0
  (build/release/status: the three sign-offs, the frozen list, the checks
  on the ECO'd top and the hand-off from it all exit 0).

Results
-------

====================  ===================================  ===================================  ===================================
Check                 grd_lane                             grd_top (release 4.0)                grd_top_eco
====================  ===================================  ===================================  ===================================
verdict               SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
worst setup           +0.389 ns, u_bank0.u_imag.u_macro/   +0.087 ns, u_drain_arb.read_pointer  +0.072 ns, grd_ready to
                      A_DOUT[0] to even_read_imag[0]_reg   [2]_reg to grd_data[123]_reg (func,  u_drain_arb.tag_read_reg (func,
                      (func, slow)                         slow)                                slow)
worst hold            +0.051 ns, even_address[0]_reg to    +0.095 ns, apb_pwdata[23] to         +0.091 ns, u_drain_arb.echo[6]_reg
                      u_bank0.address_a[0]_reg (scan       request_wdata[23]_reg (func, fast)   to u_drain_arb.entry[812]_reg/SCD
                      shift, fast)                                                              (scan shift, fast)
port skew             0.299 ns                             0.408 ns                             0.409 ns
IR drop               0.10%                                0.41%                                0.41%
power, workload       53.81 mW                             231.2 mW                             231.3 mW
coverage              100% lines, 100% branches            100% lines, 99.3% branches           99.8% lines, 99.0% branches
mutants               30 of 30, control 18 of 20           29 of 30, control 18 of 20           29 of 30, control 18 of 20
cells                 33,702                               14,224                               14,316
die                   2,067,690 um2                        9,271,326 um2                        9,271,326 um2
throughput            438 samples per kcycle (421 whole    438 (421)                            438 (421)
                      run)
====================  ===================================  ===================================  ===================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS grd_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's frozen table (start: release 4.0's routed top of this run) and
its goals:

==============  =========  ======  ======================================================
Figure          Measured   Goal    Note
==============  =========  ======  ======================================================
ports, pins,    0 changes  none    kept
pin order,
outline
placement       110        listed  105 cells removed and 5 moved, each named in the list
clock tree      12         listed  10 new flip-flops and their 2 leaf buffers
cells_added     184        200     156 by the patch, the rest by the timing repair
cells_removed   105        110
cells_resized   10         20
cells_moved     5          10      resized by the repair, moved up to 16 um
nets_rerouted   573        650
==============  =========  ======  ======================================================

The ECO'd top's uncovered lines and branches are the arbiter's fault paths
(the fault flag's set, and the labels after a lost or a repeated marked
beat), which only
the fault cases reach; the mutants check kept release 4.0's survivors,
renumbered by the patch's edits (28, 92 and 93), and the proofs of all
three ran again on the patched copy.

The flow's view of the ECO (flow/eco.tcl and flow/final.tcl, slow setup and
fast hold):

==================================  =========  =========  ==========================
Stage                               Setup      Hold       Other
==================================  =========  =========  ==========================
release 4.0's top, final stage      +0.087     +0.086     14,224 cells
ECO, check on extraction            -1.804     -0.162     134 misses, before repair
ECO, final stage                    +0.076     +0.086     14,316 cells, 376,708 um2
sign-off                            +0.072     +0.091     port skew 0.409 ns
==================================  =========  =========  ==========================

``make checks`` on the ECO'd top passed: xprop on the patched RTL, scan
through every chain (top chains 3,418, 3,417, 3,424, 3,416 and 73 flops,
the 10 new flip-flops among them), flat timing (func setup +0.162 ns at
slow, hold +0.059 ns at fast; scan shift +15.195 ns and +0.059 ns), worst
slew on the top's data nets 1.165 ns at eco_cell_267/A2 against the flow's
1.2 ns, clock boundary (lanes 55.3%, top logic 47.0%), TopMetal2 spacing,
current density at both levels, the drain fault cases, and the pin order,
port budgets and lane boundary comparison:

::

   func       functional, 167 in 142 out   alone        1.464     1.802     0.117     0.086
   func       functional, 167 in 142 out   u_lane0      2.726     3.699     0.468     0.171
   func       functional, 167 in 142 out   u_lane1      2.459     3.746     0.529     0.175
   func       functional, 167 in 142 out   u_lane2      3.789     4.647     0.475     0.154
   func       functional, 167 in 142 out   u_lane3      4.077     4.748     0.425     0.175
   scan_shift scan, 2 in 2 out             alone       14.528    14.296     0.149     0.329
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets

The hand-off from the ECO'd top wrote 28 files (build/handoff/MANIFEST.csv).

After ``make signoff``, on the same build folder:

- ``make release-check``: SIGNOFF PASS under the release bars at every
  level (grd_lane 30 passed, grd_top 31, grd_top_eco 32), exit status 0.
  That exit status did not depend on the verdicts: each level's line of the
  target ended with an echo of its status. release-4.1-bars gives the exit
  status of the mended target on the same databases.
- ``make pictures`` (the ECO'd top's layout and floorplan, runs/grd_top_eco.png
  and runs/grd_top_eco_floorplan.png; release 4.0's pictures came out
  unchanged), ``make integration-doc`` from the ECO'd top (the pin table is
  release 4.0's; the clock insertion delays moved by at most 5 ps, and
  chains 0 and 2 hold 2 and 8 more flip-flops) and ``make cell-reports``
  (both released levels' cells by kind equal to release-4.0's), each with
  exit status 0.
- ``make bench-beat-loss-release40``: every case whose outcome the ECO
  changes fails on release 4.0's RTL, on the checks that the specification
  predicts (build/bench/faults_release40/outcome.txt):

  ::

     lost_unmarked_south  fails on rate entries idle beat_fault run_clear
     lost_unmarked_north  fails on rate entries idle beat_fault run_clear
     lost_marked          fails on rate entries idle beat_fault run_clear
     repeated_unmarked    fails on labels overflow entries idle beat_fault run_clear
     repeated_marked      fails on labels overflow rate entries idle beat_fault run_clear
     two_faults           fails on rate entries idle beat_fault run_clear
     before_reset         fails on beat_fault
     lost_marked_idle     fails on realign labels rate entries idle beat_fault run_clear
     replaced_in_slot     passes

  replaced_in_slot passes on both RTLs because a copy in a due cycle keeps
  release 4.0's count in line as well, and before_reset differs only in
  BEAT_FAULT, which release 4.0 lacks. On the patched RTL (within ``make
  checks``) every case passes. ``make bench-beat-loss-selftest`` rejected
  all eight bad inputs, and ``make eco-formal`` proved the survivors' and
  the lane contract's properties on the patched copy and saw each proof
  fail on its broken cases.
- The model's tests on the patched copy (43 passed) and the Murphi models
  (``make -C build/eco/tree/model/murphi``) ended with exit status 0:
  tile_protocol with one beat fault passed with 2,375,370 states,
  tile_protocol_two_faults with 772,296, and the release 4.0 arbiter
  (tile_protocol_no_echo) failed on the entry balance after a beat fault, as
  it should. The run ended at 15:48:33.

What failed or went unchecked
-----------------------------

Nothing failed in this run. Not checked by it: faults on the grant or
credit path and inside a lane (interface specification, Credit recovery),
whose outcomes rest on the design review's own runs; the floorplan check,
which belongs to CI and whose spine cut rule stays open in tb/pending; and
a fit of the top's wire estimates to this floorplan. The CI runs of the
release commit (.ci/run with an empty HOME on a clean clone, 13:36 to 14:06
UTC) and of the records commit "Release 4.1 records: ..." (b5d695d, 15:49 to
16:15 UTC) ended with exit status 0.
