release-3
=========

The third release run: both levels from a clean clone of main with an empty
build folder, then sign-off of each level with ``--record``, ``make
checks``, ``make handoff``, ``make pictures``, ``make integration-doc`` and
``make release-check``. It carries the area RTL (the output buffer at 11
entries of data alone, the configuration on the sample broadcast), the
lanes' pins without blanket diodes, the global-route stage's hold on clock
nets during repair, and the top's abstract obstructed over the whole die but
for the pin openings.

Course of the run
-----------------

- 18:22 UTC, ``make lane-final`` at commit "Global route at the top: clock
  nets held from repair_design ...", the lane from synthesis to its views,
  done at 18:53.
- The clone was brought to commit "Switch the top to the area RTL by
  default ..." (no lane stage's inputs changed), and ``make -j2 signoff``
  kept every lane stage, signed off the lane (SIGNOFF PASS, 29 passed) and
  built the top. The top's ECO stopped at 19:14:

  ::

     [ERROR FLW-0003] the antenna report names net north_data[90], which the block does not hold

  The antenna report names the net north_data\[90\] as the database does,
  and reading the line as a list dropped the escapes. Commit "ECO: antenna
  nets named in the report keep their escaped brackets ..." fixed it.
  ``make -j2 top-final`` at that commit ran the lane's ECO check again (it
  found no miss and passed the same routed database through, so no later
  lane stage ran) and the top's ECO, final stage and GDS.
- The top's sign-off, ``make checks`` and ``make handoff`` then ran by the
  recipe lines of ``make signoff``. The first ``make checks`` ran beside the
  top's sign-off and stopped at check-em for want of sign-off's current
  files; it was run again after the sign-off.

The lane's layout and sign-off are those of the clean run at commit
"Switch the top to the area RTL ...". The lane came out with the same
figures as release-2 (setup +0.409 ns, hold +0.057 ns), its power
54.00 mW against 54.92 because the workload runs longer (402,222 ns against
396,115) with the new configuration timing.

Results
-------

=====================  ===========================================  ==========================================
Check                  grd_lane                                     grd_top
=====================  ===========================================  ==========================================
verdict                SIGNOFF PASS, 29 passed                      SIGNOFF OPEN, 29 passed, open: goals
--release              SIGNOFF PASS, 30 passed                      SIGNOFF FAIL, 30 passed, failed: goals
setup, hold            +0.409 ns, +0.057 ns                         +0.126 ns, +0.077 ns
port skew              0.229 ns                                     0.293 ns
IR drop                0.10%                                        0.42% (VDD), 0.38% (VSS)
power, workload        54.00 mW                                     232.2 mW
mutants                30 of 30, control 18 of 20 (106, 109)        29 of 30 (28), control 19 of 20 (93)
coverage               100% lines and branches                      100% of 848 lines, 301 branches
cells                  36,671                                       13,563 (365,551 um2)
die                    2,110,666 um2                                9,798,660 um2 (goal 9,280,000, open)
=====================  ===========================================  ==========================================

::

   SIGNOFF PASS grd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   fail die_area_um2: 9.7987e+06 (at most 9.28e+06) [open: ...]
   SIGNOFF OPEN grd_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top in the flow, each figure at slow for setup and at fast for hold:

==============================  =========  =========  ============================
Stage                           Setup      Hold       Other
==============================  =========  =========  ============================
global route                    +0.332     +0.148     0 overflow, 364,644 um2
ECO, check on extraction        +0.478     -0.051     2 antenna nets
ECO, after repair               +0.233     +0.070     0 antenna nets, one buffer
                                                      split (north_data[90])
sign-off                        +0.126     +0.077     port skew 0.293 ns
==============================  =========  =========  ============================

Own checks (``make checks``) on the same layouts: xprop, scan (lane 2
chains, top 5), flat timing (setup +0.436 ns at slow, hold +0.065 ns at
fast, both modes), clock boundary (lanes 55.3%, top logic 31.2%), TopMetal2
spacing and current density pass. The lane boundary comparison fails on
one lane:

::

   func       functional, 167 in 142 out   alone        1.472     1.840     0.140     0.106
   func       functional, 167 in 142 out   u_lane1      3.203     0.662     0.344     0.220
   FAIL u_lane1 func setup out: 0.662 ns in the flat design, 1.840 ns for the lane alone at its functional budget

The flat path runs from u_lane1/drn_valid_reg through an sg13g2_inv_1 and
an sg13g2_nand2_1 on 0.149 pF (1.144 ns, 1.376 ns of slew) to the north
station's merge register north_data[118]_reg. The merge select of the drain
chain fans out to every data bit and was left weak by the top's repair. It
meets timing with 0.662 ns to spare and stands in signoff/pending; the
other lanes' outputs keep 2.192 ns or more.

The hand-off wrote 28 files (264.1 MB); the top's abstract is obstructed on
every layer but for 244 north pin openings on Metal2, 98 west ones on
Metal3 and 82 strap openings on TopMetal2, and its fast view lies below its
typical and slow views on all 338 clock-to-output arcs. Pictures and the
integration guide's pin table (clock latency 4.990 ns at slow, chains of
3,407 and 3,408 flip-flops) come from this run.

Not checked: the die area goal is open, and nothing of this run was
compared against a routed layout of a smaller outline (top-outline-8).
