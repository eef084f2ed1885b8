release-4.2
===========

The release run of release 4.2: ``make -j2 signoff`` from a clean clone of
commit "Frozen list of the ECO written again for the top with pin and
margin diodes" (13e9ab8) with an empty build folder, in one run, then
``make release-check``, ``make pictures``, ``make integration-doc`` (from
the ECO'd top) and ``make cell-reports`` on the same build folder. Release
4.2 is release 4.1 with antenna diodes beside the pins of the lanes and the
SRAMs and on every gate near an antenna ratio after detailed routing
(runs antenna-1 to antenna-3); its RTL, the ECO's patches and the function
are release 4.1's.

Course of the run
-----------------

- The run started at 15:24:46 UTC. The lane's stages ended at 15:45 (views
  written), the base top's at 16:22 and the ECO's at 16:40 (GDS), with 0
  router markers at every level. The final DEF and netlist of all three
  levels and the lane's views equal those of a development run of commit
  8fbcec9 (the same flow with the frozen list of commit c8ad250), whose
  figures this run gave again; the lane's databases from the route stage on
  differed from that run's in bytes, not in their DEF. ``make
  eco-frozen-list`` found the committed frozen list equal to the ECO's.
- Before the last incremental global route, 584 diodes went beside the
  SRAMs' pins in the lane (978 SRAM inputs driven by tie cells have none)
  and 1,260 beside the lanes' pins and the top gates that lane outputs
  drive. After detailed routing the margin repair put diodes beside 8 lane
  pins (6, then 2 on nets that the first round routed again) and 23 top
  pins (22, then 1); the functional ECO's routing beside 7 more (6, then
  1). Every routing stage ended with 0 router markers and check_antennas
  with no violation.
- ``make signoff`` ended at 17:12:23 with exit status 0 (build/release/status:
  the three sign-offs, the frozen list, the checks on the ECO'd top and the
  hand-off from it all exit 0).

Results
-------

====================  ===================================  ===================================  ===================================
Check                 grd_lane                             grd_top (base top)                   grd_top_eco
====================  ===================================  ===================================  ===================================
verdict               SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed              SIGNOFF PASS, 31 passed
worst setup           +0.382 ns, u_bank0.u_imag.u_macro/   +0.024 ns, grd_ready to              +0.055 ns, grd_ready to
                      A_DOUT[0] to even_read_imag[0]_reg   u_drain_arb.u_tile_gate (func,       u_drain_arb.u_output_gate (func,
                      (func, slow)                         slow)                                slow)
worst hold            +0.047 ns, even_address[0]_reg to    +0.114 ns, u_lane0/drn_data[53] to   +0.086 ns, u_cfg_cdc.run_reg to
                      u_bank0.address_a[0]_reg (fast)      north_data[53]_reg (fast)            smp_ready_reg (func, fast)
port skew             0.265 ns                             0.498 ns                             0.489 ns
IR drop               0.10%                                0.42%                                0.42%
power, workload       53.86 mW                             231.9 mW                             232.0 mW
coverage              100% lines, 100% branches            100% lines, 99.3% branches           99.8% lines, 99.0% branches
mutants               30 of 30, control 18 of 20           29 of 30, control 18 of 20           29 of 30, control 18 of 20
cells                 34,290                               15,758                               15,857
die                   2,067,690 um2                        9,271,326 um2                        9,271,326 um2
throughput            438 samples per kcycle (421 whole    438 (421)                            438 (421)
                      run)
====================  ===================================  ===================================  ===================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS grd_top_eco: 31 passed; not applicable: rebuilt, faults, record

The ECO's frozen table (start: the base top of this run) and its goals:

==============  =========  ======  ======================================================
Figure          Measured   Goal    Note
==============  =========  ======  ======================================================
ports, pins,    0 changes  none    kept
pin order,
outline
placement       105        listed  102 cells removed and 3 moved, each named in the list
clock tree      12         listed  10 new flip-flops and their 2 leaf buffers
cells_added     187        200     156 by the patch, 7 margin diodes, the rest by the
                                   timing repair and the route's antenna rounds
cells_removed   102        110
cells_resized   8          20
cells_moved     3          10
nets_rerouted   633        650
==============  =========  ======  ======================================================

``make checks`` on the ECO'd top passed: xprop on the patched RTL, scan
through every chain (top chains 3,418, 3,417, 3,424, 3,416 and 73 flops),
flat timing (func setup +0.216 ns at slow, hold +0.055 ns at fast; scan
shift +15.198 ns and +0.055 ns), worst slew on the top's data nets 1.200 ns
at place8103/A against the flow's 1.2 ns, clock boundary (lanes 55.3%, top
logic 47.6%), TopMetal2 spacing, current density at both levels, the drain
fault cases, the pin order, port budgets and lane boundary comparison, and
the antenna ratios of the merged GDS:

::

   func       functional, 167 in 142 out   alone        1.456     1.825     0.115     0.085
   func       functional, 167 in 142 out   u_lane0      3.006     4.786     0.533     0.143
   func       functional, 167 in 142 out   u_lane1      2.999     4.529     0.500     0.164
   func       functional, 167 in 142 out   u_lane2      3.794     4.768     0.421     0.162
   func       functional, 167 in 142 out   u_lane3      4.269     4.789     0.436     0.155
   scan_shift scan, 2 in 2 out             alone       14.534    14.377     0.144     0.328
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets
   strict antenna deck on build/grd_top_eco/6_final.gds (cell grd_top): 0 markers, 0 gates over the ratio, 0 other markers
   PASS antenna-gds: no marker of the strict antenna deck in build/grd_top_eco/6_final.gds

The hand-off from the ECO'd top wrote 28 files (build/handoff/MANIFEST.csv).

After ``make signoff``, on the same build folder:

- ``make release-check``, started at 16:40 beside the ECO's sign-off and
  the checks: SIGNOFF PASS under the release bars at every level
  (grd_lane 30 passed, grd_top 31, grd_top_eco 32), each level's status
  "release exit 0" in build/release/release_check/status, and the target's
  exit status 0 at 17:09:59.
- ``make pictures`` (runs/grd_lane.png, runs/grd_top.png,
  runs/grd_top_floorplan.png, runs/grd_top_eco.png and
  runs/grd_top_eco_floorplan.png), ``make integration-doc`` from the ECO'd
  top (with the variables of ECO_TOP; the pins and chains are release
  4.1's, and the clk insertion delay at slow is 5.467 ns, from 5.197) and
  ``make cell-reports`` (each level's cells by kind equal to the
  development run's, in the Covellite-GRD plan, Size as placed), each with
  exit status 0.
- scripts/check_antenna_gds.py, the script of ``make check-antenna-gds``, at 8
  threads on the base top's GDS: 0 markers
  (17:14 to 17:27 UTC, exit status 0), as on the ECO'd top's GDS within
  ``make checks``.

What failed or went unchecked
-----------------------------

Nothing failed in this run. Not run in it: the drain fault cases on
release 4.0's RTL and their self-test, the proofs on the patched copy, the
model's tests and the Murphi models, whose inputs release 4.2 does not
change (release-4.1 ran them; CI runs all but the Murphi models); the
floorplan check, which belongs to CI and whose spine cut rule stays open in
tb/pending; and a fit of the top's wire estimates to this floorplan. The
antenna check reads the merged top, not the lane's GDS alone. The CI run of
commit 602873b, which holds the release commit's code and a first draft of
these documents (.ci/run with an empty HOME on a clean clone, 15:39 to
16:01 UTC), ended with exit status 0.
