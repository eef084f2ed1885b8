release-4.3
===========

The release run of release 4.3: ``make -j2 signoff`` from a clean clone of
commit "Port registers behind a late clock gate: the gate takes an earlier
clock net" (574be06) with an empty build folder, in one run, then ``make
pictures``, ``make integration-doc`` (from the ECO'd top) and ``make
cell-reports`` on the same build folder. Release 4.3 is release 4.2 with
the blocks' own wire counted in the antenna figures that the levels read,
one pin diode for the inputs of one block on one net, no optimize_mirroring
and port registers that move with their clock gate (runs antenna-4,
antenna-5 and repeat-1); its RTL, the ECO's patches and the function are
release 4.1's.

Course of the run
-----------------

- The run started at 02:19:25 UTC. Two commits came into its clone while
  it ran, each before the step that reads its file: at 03:25 the ECO's
  frozen list written from the development run below (576fd1c, the toml
  only), and at 03:33 the pending row of the ECO'd top's setup miss
  (78041b0, tb/pending only). No flow file changed.
- The development run: the lane of antenna-5 (commit 633367d, whose lane
  stages equal this commit's) and its top from the clock tree stage on,
  built with this commit's flow in a copy of antenna-5's build folder
  (02:20 to 03:27 UTC, beside this run). Its ECO'd top
  gave the frozen list and the setup miss; its sign-off read the old
  frozen list, which it failed, and the miss, which was open there.
- The lane's final DEF, netlist, LEF and Liberty views equal antenna-5's.
  The base top's routed, ECO and final databases, DEF and netlist, and the
  ECO'd top's routed and timing ECO databases, equal the development
  run's byte for byte.
- The margin repair after detailed routing put diodes beside 7 lane pins
  and 21 top pins (18, then 3); before the last incremental global route
  519 diodes went beside the SRAMs' inputs in the lane (65 inputs share
  one with another input of the same SRAM on the same net) and 1,260
  beside the lanes' pins and the top gates that lane outputs drive.
- The clock tree stage moved the clock pin of u_smp_in.u_head_gate to
  clknet_leaf_1_clk, 0.393 ns earlier by the estimate, with its 96 port
  registers from +0.039 to +0.727 ns of the mean before.
- ``make signoff`` ended at 04:27:25 UTC with exit status 2
  (build/release/status: the three sign-offs, the frozen list and the
  hand-off exit 0, the checks on the ECO'd top exit 2). ``make checks``
  failed on the flat timing's hold, below. Its merged-GDS antenna check
  failed too, on a log that does not reach the deck's last rule: a second
  copy of that check, started by hand on the same folder at 04:14 and
  stopped at 04:17, had written the same log. The clock boundary check and
  the pin and budget check had not run, since the flat timing failed.

Results
-------

====================  ===================================  ===================================  ===================================
Check                 grd_lane                             grd_top (base top)                   grd_top_eco
====================  ===================================  ===================================  ===================================
verdict               SIGNOFF PASS, 29 passed              SIGNOFF PASS, 30 passed              SIGNOFF OPEN, 30 passed, slack open
worst setup           +0.435 ns, u_bank0.u_imag.u_macro/   +0.052 ns, grd_ready to              -0.0087 ns, grd_ready to
                      A_DOUT[0] to even_read_imag[0]_reg   u_drain_arb.u_output_gate (func,     u_drain_arb.tag_read_reg (func,
                      (func, slow)                         slow)                                slow)
worst hold            +0.073 ns, u_spread.active_x0[5]_reg +0.024 ns, scan_in[2] to             +0.022 ns, scan_in[2] to
                      to u_spread.even_valid1_reg (fast)   u_drain_arb.entry[336]_reg/SCD       u_drain_arb.entry[336]_reg/SCD
                                                           (fast)                               (fast)
port skew             0.301 ns                             0.377 ns                             0.385 ns
IR drop               0.11%                                0.43%                                0.43%
power, workload       53.83 mW                             231.5 mW                             231.6 mW
coverage              100% lines, 100% branches            100% lines, 99.3% branches           99.8% lines, 99.0% branches
mutants               30 of 30, control 18 of 20           29 of 30, control 18 of 20           29 of 30, control 18 of 20
cells                 34,243                               15,437                               15,531
die                   2,067,690 um2                        9,271,326 um2                        9,271,326 um2
throughput            438 samples per kcycle (421 whole    438 (421)                            438 (421)
                      run)
====================  ===================================  ===================================  ===================================

The ECO's frozen table (start: the base top of this run) and its goals:

==============  =========  ======  ======================================================
Figure          Measured   Goal    Note
==============  =========  ======  ======================================================
ports, pins,    0 changes  none    kept
pin order,
outline
placement       107        listed  105 cells removed and 2 moved, each named in the list
clock tree      12         listed  cells added to the clock tree, each named in the list
cells_added     184        200
cells_removed   105        110
cells_resized   9          20
cells_moved     2          10
nets_rerouted   561        650
==============  =========  ======  ======================================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS grd_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN grd_top_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, faults, record

The ECO'd top's setup miss, open in tb/pending::

   setup/func/slow_1p08V_125C  -0.008727 ns (at least 0), grd_ready to u_drain_arb.tag_read_reg/D;
   1 of 7897 endpoints miss, by 0.008727 ns in all

The flow's final stage reads the same path at -0.003 ns, where the ECO's
timing repair read it at +0.081 ns or more and left it. The ECO session
reads the constraints before the parasitics: its port budgets count from the
mean clock arrival that the sign-off's SDC helper takes when the SDC is
read, which is then the arrival without the clock nets' extracted wire. A
check session of the ECO on the ECO'd top, changed to read the constraints
again after its extraction (a probe, not kept), read setup at -0.005 ns
where the unchanged one reads +0.047 ns. A second timing ECO pass on the
ECO'd top, tried in the development run, found the same +0.047 ns and left
the path; it is not kept. The flow is not changed for it in this release,
since the change would alter the base top's timing ECO as well.

After ``make signoff``, on the same build folder:

- ``make -k check-antenna-gds check-clock-boundary check-pins-budgets-flat``
  with the variables of ECO_TOP and 8 antenna threads, 04:25 to 04:40 UTC,
  exit status 0:

::

   strict antenna deck on build/grd_top_eco/6_final.gds (cell grd_top): 0 markers, 0 gates over the ratio, 0 other markers
   PASS antenna-gds: no marker of the strict antenna deck in build/grd_top_eco/6_final.gds
   PASS check-clock-boundary: figures above
   func       functional, 167 in 142 out   alone        1.478     1.618     0.119     0.072
   func       functional, 167 in 142 out   u_lane0      2.744     3.714     0.456     0.178
   scan_shift scan, 2 in 2 out             alone       14.555    14.504     0.141     0.308
   PASS pin order and port budgets as documented, lane boundaries in the flat timing within their budgets

- ``make pictures``, ``make integration-doc`` from the ECO'd top
  (INTEGRATION_DB=build/grd_top_eco/6_final.odb; the clk insertion delay at
  slow is 5.334 ns, from 5.467) and ``make cell-reports`` (in the
  Covellite-GRD plan, Size as placed), each with exit status 0.

``make checks`` on the ECO'd top within ``make signoff``: xprop, scan
through every chain, TopMetal2 spacing, current density at both levels,
the drain fault cases and the antenna figures of the abstracts
(``make check-antenna-views``: the lane's 315 pins and both SRAM LEFs) passed.
The flat timing failed on hold:

::

   mode         corner  setup WNS  setup TNS   hold WNS   hold TNS
   func         slow        0.076      0.000     -0.071     -0.071
   func         fast        2.967      0.000     -0.111     -0.111
   scan_shift   slow       15.106      0.000     -0.071     -0.071
   scan_shift   fast       17.882      0.000     -0.111     -0.111
   Worst slew on the top's data nets, func at slow: 1.093 ns at eco_cell_231/A (44879 pins)

The top alone holds +0.022 ns (scan_in[2] to
u_drain_arb.entry[336]_reg/SCD). The flat design counts the lanes'
registers into the mean clock arrival, which lies earlier at fast, and the
timing ECO repairs the inputs' hold against that earlier mean by
PORT_HOLD_OFFSET, set, like the budgets above, before the parasitics are
read. Which flat path misses was not read out; the miss stands in
tb/pending. The hand-off from the ECO'd top wrote 28 files
(build/handoff/MANIFEST.csv).

What failed or went unchecked
-----------------------------

The ECO'd top's setup and the flat timing's hold, above, both open in
tb/pending; ``make signoff`` ended with exit status 2 for the latter, and
its own run of the merged-GDS antenna check failed on a log that a second
copy of the check had written (run again alone: no marker). ``make
release-check`` was not run: its bars
allow no open item, and the ECO'd top has one. Not run either: the drain
fault cases on release 4.0's RTL and their self-test, the proofs on the
patched copy, the model's tests and the Murphi models, whose inputs release
4.3 does not change (CI runs all but the Murphi models); the floorplan
check, which belongs to CI and whose spine cut rule stays open in
tb/pending; and a fit of the top's wire estimates to this floorplan. The
antenna check reads the merged top, not the lane's GDS alone.
