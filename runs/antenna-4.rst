antenna-4 and antenna-5
=======================

The blocks' own wire counted by the levels' antenna checks. A clean rebuild
of release 4.2 on another machine left the gates of u_lane0's hold10373 on
the lane input kw_data[16] at a cumulative ratio of 209 on Metal3 in the
merged GDS: the pin diode that the top had put beside the pin was joined
to it only through Metal4, and neither check_antennas at the top nor the
margin repair counted the lane's wire from the pin to the gate.

Probes on release-4.2's databases
---------------------------------

Probe scripts, which are not kept, read run release-4.2's routed databases
(commit 13e9ab8):

- Each block input's net rebuilt from its metal at or below the pin's
  layer: at 22 of the top's 684 lane inputs the top's diode or driver was
  not in the piece that holds the pin (the route joined them higher up);
  in the lane the same held at 294 of 584 places, the SRAMs' 424 inputs
  that no tie cell drives and the 160 gates behind their outputs. Joins above the pin's layer are
  thus common on this machine too; the merged GDS of release 4.2 had no
  marker because the metal below each join was short.
- check_antennas counts no ANTENNAPARTIALMETALAREA: on the lane's final
  DEF, with a copy of the kit's LEF of RM_IHPSG13_1P_256x32_c2_bm_bist in
  which A_ADDR[0]'s partial metal area was 500 um2 in place of 8.9011, its
  verbose report for that pin's net (sram_hold_net10825) was the same line
  for line. The kit's SRAM LEFs state each input's partial metal, and the
  lane's abstract stated none; neither reached a check.
- flow/lef_antenna.py of commit ed85719 on the lane's final database: 164
  of the lane's 315 signal pins take other figures when the lane's wire is
  counted. 163 gate areas fall to between 0.52 and 0.89 of the whole (the
  lane's wire takes 22 to 97 of the ratio of 200; kw_data[16]: 0.0689 um2
  against 0.1092, so 74), and scan_en loses the 18.14 um2 of diffusion of a
  diode that the lane joins to it only on Metal5.
- check_antennas on the top's final DEF with that abstract: no violation, the
  highest ratio at a lane pin 20.3 (u_lane1/kw_data[10]; 14.4 with the
  release's abstract). On the lane's final DEF with the SRAM LEFs of
  flow/sram_lef_antenna.py: no violation, the highest ratio at an SRAM pin
  90.1 (u_bank1.u_imag.u_macro/A_ADDR[3]; 52.9 with the kit's LEF).
- ``make check-antenna-views`` of commit ed85719 on release-4.2's lane
  fails: 164 of 315 pins of its abstract do not count the lane's wire, and
  the lane flow read the kit's SRAM LEFs.

antenna-4: the development run of commit ed85719
------------------------------------------------

``make -j2 signoff`` from a clean clone with an empty build folder, 23:54
UTC, stopped at 00:48 UTC. Besides the abstracts this commit leaves out
optimize_mirroring (run repeat-1). The lane reached its views with 34,312
cells and the flow's setup +0.417 ns; its sign-off failed one check,
electrical: the bit-mask inputs A_BM[8] to A_BM[15] of the weight table
SRAM read 0.62 ns of slew at the slow corner in both modes, against the
SRAM's limit of 0.5952 ns. One sg13g2_inv_1 drives all eight, and without
the SRAMs' delay cells on them in this run (the hold repair left them
out) the eight pin diodes, each placed beside its pin and legalized to the
edge of the SRAM's 40 um keep-out, took the slew from within the repair's
margin to 0.73 ns at global route (build/grd_lane/reports/5_3_grt_electrical.txt).
The top had reached its final stage (15,458 cells, setup +0.042 ns, hold
+0.106 ns) when the run was stopped during the functional ECO's routing.

With one diode for all the inputs of one block on one net (commit
633367d), the lane's global route stage of this run, repeated from its
clock tree database, placed 519 diodes (584 before; 65 inputs share a
diode) and its electrical report lists no slew.

antenna-5: the development run of commit 633367d
------------------------------------------------

``make -j2 signoff`` from a clean clone with an empty build folder, 00:48
to 02:08 UTC, with a rebuild of the same commit under ``taskset -c 8-14``
(7 cores, ``make -j2 top-final``, 00:49 to 01:55 UTC) beside it. The two
gave equal databases byte for byte at every stage of the lane and the
top (34 databases, DEFs and netlists, the routed ones among them); their
parasitics and GDS differ only in the dates that the writers put in them
(run repeat-1).

The lane signed off (SIGNOFF PASS, 29 passed; setup +0.435 ns, hold +0.073
ns), with 519 pin diodes and 7 margin diodes. The base top failed one
check, clocks: seven registers under u_smp_in.u_head_gate (head_data[88]
to head_data[94]) were 0.672 ns from the mean clock arrival at the slow
corner, against 0.5. The clock tree stage had found them at +0.70 to +0.73
ns with no net under their gate within reach that was earlier, and the ECO
stage at +0.66 to +0.67 ns: the gate itself hung on a late leaf
(clknet_leaf_4_clk). Its setup was +0.226 ns and its hold +0.100 ns. The
ECO'd top failed the frozen table (the list of release 4.2's top), clocks
(the same registers) and setup (-0.043 ns, grd_ready to
u_drain_arb.tag_read_reg, where the timing ECO had read +0.215 ns).

Commit 574be06 moves the clock pin of such a gate to an earlier net of its
own domain (flow/port_skew.tcl); its runs are in runs/release-4.3.rst.
