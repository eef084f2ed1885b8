# Covellite-GRD

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by 32x32
grid tile, spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window in one of four identical lanes, and returns every finished tile to the
hub on a 128-bit grid stream. It is built in IHP SG13G2 at 115 MHz. The lane
(`grd_lane`, five SRAMs) is a hardened partition placed four times under the
top level (`grd_top`).

| Routed | Floorplan |
|---|---|
| ![grd_top of release 4.3 as routed: four lanes around the spine, and the TopMetal2 straps over the die](runs/grd_top_eco.png) | ![grd_top of release 4.3: the lanes, and every standard cell coloured by its unit](runs/grd_top_eco_floorplan.png) |

Release 4.3 is built from a clean clone by `make signoff` in one run (run
release-4.3 of commit 574be06, whose frozen list and open item came in
commits 576fd1c and 78041b0 during the run, described in
[runs/release-4.3.rst](runs/release-4.3.rst)). It is release 4.2 with the
blocks' own wire counted by the levels' antenna checks, and with a flow
that repeats from run to run and on fewer cores: a rebuild of release 4.2
on a machine of 8 cores left a lane input at a merged-GDS antenna ratio of 209 behind a pin
diode that its route joined only through Metal4, and gave another top from
the clock tree on. The function and the ECO's patches are release 4.1's.
Both levels are rebuilt, the base top (`grd_top`, the RTL as released in
4.0) and the ECO'd top (`grd_top_eco`), which the ECO stage makes from the
base top's routed database. The lane is **signed off** (`SIGNOFF PASS`, 29
checks) and so is the base top (`SIGNOFF PASS`, 30 checks). The ECO'd top
is **not signed off**: `SIGNOFF OPEN`, since its setup misses by 0.0087 ns
on one path (grd_ready to u_drain_arb.tag_read_reg at the slow corner),
which stands in tb/pending; every other check of its 31 passes, the frozen
table among them. `make checks` fails on the ECO'd top: the flat design of
the top with its lanes misses hold by 0.111 ns at the fast corner
(`make check-flat-timing`, also in tb/pending). So `make signoff` ended
with exit status 2, and `make release-check`, whose bars allow no open
item, was not run. The other own checks pass on the ECO'd top, among them
the merged GDS's antenna check (`make check-antenna-gds`, no marker) and
the new check of the abstracts' antenna figures (`make
check-antenna-views`). One more own check stands open in tb/pending: the
floorplan check's rule for the spine's cut (484 signals after placement
against 382 tracks by the plan's track use), which the spine does not meet
although it routes without overflow.

Release 4.3 changes, against release 4.2:

- The lane's abstract counts the lane's own wire from each input pin to
  its gates in the gate area it states (flow/lef_antenna.py), and the lane
  flow reads copies of the SRAMs' LEFs that count the SRAMs' own wire in
  the same way (flow/sram_lef_antenna.py, build/sram_lef/): check_antennas,
  in the flow and in sign-off, counts no ANTENNAPARTIALMETALAREA. So the
  top's antenna check and repair, and sign-off's, see the ratio of a net
  into a lane with the lane's metal, and a diode only from the layer that
  joins it. An abstract pin states a diffusion only where the lane joins
  one at the pin's own layer. `make check-antenna-views` fails on an
  abstract or an SRAM LEF that does not count its block's wire; on release
  4.2's views it fails (run antenna-4).
- One pin diode stands beside all the inputs of one block on one net (519
  in the lane, 584 before): eight diodes on one net of the weight table's
  bit mask took its slew over the SRAM's limit (antenna-4).
- The flow leaves out optimize_mirroring, whose choice for a cell did not
  repeat from run to run: from release 4.2's placed top, its clock tree
  stage mirrored one of two delay buffers in one run and not in another,
  on 7 cores and on 15 alike, and the first of these gave the second
  machine's global route figures (repeat-1). Release 3.1's lane, whose
  clock tree stage mirrored one cell more in one run than in another, fits
  the same cause. The route stage's margin repair sorts nets by name. Run
  antenna-5 on 15 cores and a rebuild of its commit on 7 gave equal
  databases, DEFs and netlists byte for byte at every stage (repeat-1); no
  build on another machine was made.
- A port register behind a clock gate whose whole branch is late or early
  now moves with its gate: the gate's clock pin takes an earlier net of its
  own domain (flow/port_skew.tcl). In antenna-5 the top's
  u_smp_in.u_head_gate hung on a late leaf and seven registers ended 0.672
  ns from the mean (limit 0.5).
- The layouts differ from release 4.2's from placement on. The base top's
  setup is +0.052 ns (release 4.2 +0.024), its hold +0.024 ns (+0.114) and
  its port skew 0.377 ns (0.498); the lane's setup +0.435 ns (+0.382). The
  ECO's frozen list is written again for the new base top.

Release 4.2 changes, against release 4.1:

- Before the last incremental global route, flow/global_route.tcl puts an
  antenna diode beside each input pin of every lane (at the top) and every
  SRAM (in the lane) and beside each gate that their outputs drive; an
  input that a tie cell drives gets none (PIN_DIODE_MASTERS in
  flow/settings.mk). The lane has 584 such diodes, the top 1,260.
- After detailed routing, in the route stage, the functional ECO's routing
  and the repair step of the timing ECO, every gate pin within 10% of an
  antenna ratio by check_antennas gets a diode beside it and its net is
  routed again (repair_antennas_to_margin in flow/common.tcl;
  ROUTE_ANTENNA_MARGIN), since the merged GDS reads a net's ratio a little
  above the database's (run antenna-2). The lane took 8 such diodes, the
  base top 23.
- `make check-antenna-gds`, part of `make checks`, runs a copy of the kit's
  antenna deck, written at run time, in which a diode or a driver counts
  only from the metal that joins it, on the top's merged GDS; its self-test
  runs in CI.
- The function, the RTL and the ECO's patches are release 4.1's. The
  layouts differ: the base top's setup is +0.024 ns (release 4.0's top
  +0.087) and its port skew 0.498 ns against the limit of 0.5 (0.408), the
  ECO'd top's +0.055 ns and 0.489 ns (release 4.1's +0.072 and 0.409). The
  top reads the lanes' new views and holds 1,548 diodes against 303, and its
  layout differs from release 4.1's from the clock tree on; which change
  cost the margins was not analysed. The ECO's frozen list is written again
  for the new base top.

Release 4.1 changes, against release 4.0:

- The drain arbiter echoes each credit 8 cycles later, when its beat is due
  at the output buffer. A due beat that is missing frees its entry in that
  cycle, and a beat that arrives when none is due is dropped, so the free
  count is back in line from the cycle after a lost or repeated beat, the
  drain runs at one beat per cycle with 11 entries, IDLE returns and RUN can
  be cleared without a core reset (interface specification, Credit
  recovery). A tile whose marked beat was lost with no tile after it frees
  its tag once the drain is empty.
- STATUS bit 3, BEAT_FAULT, records such a fault until the next core reset.
  Without a fault the function, latencies and throughput are release 4.0's.
- rtl/, tb/ and constraints/ stay as released and are locked. In release
  4.1 flow/ and the levels' rules were release 4.0's, and its release run
  rebuilt release 4.0's databases byte for byte. The RTL, model,
  bench and proof changes are patches in eco/, applied to a copy under
  build/eco/tree.
- The ECO stage (`make eco`) synthesizes the patched RTL with the frozen
  script, copies into release 4.0's routed top only the logic of the 53
  register and clock-gate pins whose function changed, removes the 105
  cells left dead, places the new cells at their registers with every other
  cell held, routes incrementally, and hands over to the flow's own timing
  ECO and final stage. Against release 4.0's routed top: 184 cells added,
  105 removed, 10 resized, 5 moved, 573 nets with new wiring; top setup
  +0.072 ns (from +0.087), hold +0.091 ns (from +0.095).
- Nine drain fault cases (`make bench-beat-loss`) pass on the patched RTL,
  and `make bench-beat-loss-release40` records each failing on release
  4.0's RTL wherever the ECO changes the outcome.

| Release | Commit | Run | Top |
|---|---|---|---|
| 1.0 | bb227d2 | [release-1](runs/release-1.rst) | north strip, top SIGNOFF FAIL on its clocks (port skew 0.555 ns), die area goal open |
| 2.0 | eddf040 | [release-2](runs/release-2.rst) | 19,632 top cells, top SIGNOFF OPEN on the die area goal |
| 3.0 | a31e77a | [release-3](runs/release-3.rst) | area RTL, 13,563 top cells, top SIGNOFF OPEN on the die area goal |
| 3.1 | 806b075 | [release-3.1](runs/release-3.1.rst) | tile-end marker, 9,798,660 um2, top SIGNOFF OPEN on the die area goal |
| 4.0 | 1fa14da | [release-4.0](runs/release-4.0.rst) | strip-less spine, 9,271,326 um2, both levels SIGNOFF PASS |
| 4.1 | 151d62e | [release-4.1](runs/release-4.1.rst) | 4.0 with the credit echo ECO, three configurations SIGNOFF PASS |
| 4.2 | 13e9ab8 | [release-4.2](runs/release-4.2.rst) | 4.1 with antenna diodes at the blocks' pins, three configurations SIGNOFF PASS |
| 4.3 | 574be06 | [release-4.3](runs/release-4.3.rst) | 4.2 with the blocks' wire in their abstracts' antenna figures and a repeatable flow; lane and base top SIGNOFF PASS, ECO'd top SIGNOFF OPEN on setup (-0.0087 ns) |

The commit of each release is the one from which its run built the
layouts; the runs of releases 1.0 to 3.0 were restarted on later commits
during the run, and the table gives the last of those. Tags do not reach
the landed repository, so the releases are named here by their commits.

## Targets

Figures come from release-4.3 (commit 574be06) and are those of the ECO'd
top unless another run is named; the base top was built in the same run. Runs are described in
[runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | release-4.3, bench `+test=workload` at STAGE_DEPTH 2 |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.435 ns (u_bank0.u_imag.u_macro/A_DOUT[0] to even_read_imag[0]_reg) | release-4.3 |
| Lane hold, worst mode and corner | at least 0 | +0.073 ns | release-4.3 |
| Top setup at 8.70 ns, lanes by their views | at least 0 | **missed**: -0.0087 ns (grd_ready to u_drain_arb.tag_read_reg, open in tb/pending); base top +0.052 ns (grd_ready to u_drain_arb.u_output_gate) | release-4.3 |
| Top hold, lanes by their views | at least 0 | +0.022 ns (base top +0.024 ns) | release-4.3 |
| Flat timing, top and four lanes, setup at slow and hold at fast, both modes | at least 0 | **missed**: hold -0.111 ns at fast (-0.071 ns at slow), setup +0.076 ns | release-4.3, `make check-flat-timing` |
| Lane boundary in the flat design against the lane alone at its budgets | no less than alone | functional: inputs 2.744 ns against 1.478, outputs 3.714 ns against 1.618 (worst lanes); scan outputs in scan_shift 16.926 against 14.504 | release-4.3, `make check-pins-budgets-flat` |
| Slew on the top's data nets, slow corner | 1.2 ns (the flow's limit; the kit allows 2.507) | 1.093 ns at eco_cell_231/A | release-4.3, `make check-flat-timing` |
| Clock gate enables of the top, slow corner | at least 0 | +0.085 ns at worst (u_drain_arb.u_output_gate) | release-4.3, build/grd_top_eco/reports/6_final_clock_gates.txt |
| Port registers within 0.5 ns of the mean clock arrival | at most 0.5 ns | top 0.385 ns (base top 0.377 ns), lane 0.301 ns | release-4.3 |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, Covellite-GRD plan (Lane update pipeline) |
| Output buffer at one beat per cycle | no credit withheld with grd_ready high | 11 entries, RTL assertion full_rate (fires at 10); after a lost or repeated beat as well (fault cases) | every bench run, `make bench-beat-loss` |
| Drain fault cases | pass on the patched RTL, fail on release 4.0's where the outcome changes | 9 of 9 pass (release-4.3); on release 4.0's RTL as in release-4.2 (not run again) | release-4.3, release-4.2 |
| Lane size | about 16,000 cells, 5 SRAMs | 34,243 cells placed and routed (34,786 at synthesis), 711 of them tie cells shared by nearby pins and 605 antenna diodes | release-4.3 |
| Top size | about 14,000 cells | 15,531 cells placed and routed (8,796 at synthesis), 1,553 of them antenna diodes; base top 15,437 | release-4.3 |
| ECO against the base top's routed database | goals of signoff/grd_top_eco.toml | 184 cells added (at most 200), 105 removed (110), 9 resized (20), 2 moved (10), 561 nets rerouted (650); ports, pins, pin order and outline unchanged | release-4.3 |
| Lane die | at most 2,111,000 um2 | 1,420.80 x 1,455.30 um (2,067,690 um2) | release-4.3 |
| Top die | at most 9,280,000 um2 | 3,132.48 x 2,959.74 um (9,271,326 um2), spine 270.72 um | release-4.3, top-outline-10 to -17 |
| Channel between lanes | at most 40 um | 3.78 um | release-4.3 |
| Lane static IR drop | at most 2.0% | 0.11% on the worse rail | release-4.3 |
| Top static IR drop, fed at both ends of every TopMetal2 strap | at most 1.0% | 0.43% on the worse rail | release-4.3 |
| Power, workload, typical corner | reported | lane 53.83 mW; top 231.6 mW, with each lane counted at its own run's 53.83 mW | release-4.3 |
| Coverage | 90% lines and branches | lane 100% and 100%; top 99.8% of lines and 99.0% of branches (the arbiter's fault paths, reached by `make bench-beat-loss` alone) | release-4.3 |
| Mutants | 85% and 70% control | top 29 of 30 and 18 of 20; lane 30 of 30 and 18 of 20; each survivor proved by `make formal` to change nothing the block uses, on the patched copy too (`make eco-formal`) | release-4.3, mutants-2 |
| DRC and LVS | clean | 0 markers, LVS passes at every level, no open net | release-4.3 |
| Antenna ratios of the merged top GDS, with the lanes' and SRAMs' metal and gates, a diode or driver counted from the metal that joins it | no marker (ratio 200, the kit's) | 0 markers on the ECO'd top's GDS (run again after `make signoff`, whose own run of it was disturbed, below); release 4.1's base top: 96 markers on 10 nets into the lanes, up to 265 on Metal3 (antenna-1) | release-4.3, `make check-antenna-gds` |
| Antenna figures of the blocks' abstracts as the flows read them | the block's own wire counted | lane abstract: 315 pins as flow/lef_antenna.py gives them; both SRAM LEFs the kit's with 314 and 155 gate areas net of the SRAM's wire; release 4.2's views fail | release-4.3, `make check-antenna-views` |
| Sign-off | SIGNOFF PASS at every level | lane and base top SIGNOFF PASS; ECO'd top **SIGNOFF OPEN** on its setup; `make release-check` not run | release-4.3 |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset ties
that pin high, now through tie cells shared by nearby pins. The
Covellite-GRD plan (Size as placed) gives both levels' cells by kind.

## Hand-off

`make handoff` writes the hand-off views under build/handoff/, listed with
their corner or mode and checksum in build/handoff/MANIFEST.csv. `make
signoff` writes them from the ECO'd top (28 files in release-4.3):

| View | grd_top | grd_lane |
|---|---|---|
| GDS | the top with the four lanes merged | the lane alone |
| LEF | abstract with pins, obstructed on every layer over the whole die but for an opening at each pin (scripts/top_abstract.py) | abstract with pins, obstructions and each pin's antenna areas (flow/lef_antenna.py) |
| Liberty | slow, typical and fast, each written in a session of its own | slow, typical and fast, each written in a session of its own |
| Netlist | with and without physical-only cells | with and without physical-only cells |
| SPEF | slow, typical and fast | slow, typical and fast |
| SDC | func and scan_shift, as read by the timing tool | func and scan_shift |
| Timing reports | flat, setup at slow and hold at fast, both modes | |

[doc/integration.rst](doc/integration.rst) gives the outline, the pins in the
hub's order, clocks, resets, scan, power hookup, keep-outs, the SRAMs' BIST
ports and the port budgets; `make check-pins-budgets` holds the placed pin
order and the budgets to it in CI.

Open at release 4.3:

- The ECO'd top misses setup by 0.0087 ns at the slow corner on one path,
  grd_ready to u_drain_arb.tag_read_reg (tb/pending), and `make
  check-flat-timing` reads hold at -0.111 ns at fast (-0.071 ns at slow) in
  the flat design, where the top alone holds +0.022 ns; so `make checks`
  and `make signoff` fail (exit status 2). The timing ECO (flow/eco.tcl)
  reads the constraints before the parasitics, so the port budgets, which
  the sign-off's SDC helper counts from the mean clock arrival when the SDC
  is read, come from the arrival without the clock nets' extracted wire:
  its repair read the setup path at +0.081 ns or more, and a check session
  changed to read the constraints again after its extraction read -0.005
  ns (runs/release-4.3.rst). The input hold offset for the flat design's
  earlier mean (PORT_HOLD_OFFSET) is set from the same early reading. The
  change was not made in this release, since it alters the base top's
  timing ECO as well and needs a new run.
- Several figures sit close to their limits: the tops' hold (+0.024 ns
  base, +0.022 ns ECO'd) and the base top's setup (+0.052 ns).
- The abstracts' antenna figures count a block's own wire as the worst
  layer's metal over the kit's cumulative ratio, with the areas of
  overlapping shapes summed (which overstates the metal), and the SRAMs'
  partial metal on all layers together. Sign-off's antenna check of the
  lane reads the kit's SRAM LEFs, whose partial metal check_antennas does
  not count; the lane flow's copies count it, and `make
  check-antenna-gds` reads the merged GDS. The antenna check of the merged
  GDS reads the top with its lanes; the lane's own GDS is not checked
  alone, since it is delivered only inside the top. The diodes after
  detailed routing go on pins within 10% of a ratio as check_antennas reads
  them before the last rounds; a net that those rounds route again is held
  to the ratio itself, not to the margin. The top's abstract gives no
  antenna figures, so a chip that routes to its pins needs a diode beside
  each of its inputs (doc/integration.rst).

- The floorplan check's rule for the spine's cut, which sized the strip
  floorplan's spine: the cut after placement carries 484 signals, where the
  rule (37.5% of every vertical track, flow/settings.mk) gives the 270.72 um
  spine 382. The spine routed without overflow at global and detailed
  route, so the rule is not what limits this floorplan; it stands in
  tb/pending as check_floorplan.spine_cut and `make check-floorplan` prints
  it as open.
- The top's wire estimates (flow/rc_grd_top.tcl) are still fitted to the
  strip floorplan's routed layout (top-final-4). A fit to the routed layout
  of top-outline-17, the release's floorplan, reads 4 to 28% more
  capacitance per layer (Metal2 0.162 against 0.127 fF/um, 6% more over all
  signal wire); it was not applied, since the release's flow closed with
  the old estimates and sign-off extracts its own parasitics.
- The credit echo recovers a beat lost or repeated on the drain chain. A
  fault on a lane's grant or credit path, or inside a lane, upsets the
  lane's own beat count, which only a core reset realigns (interface
  specification, Credit recovery); BEAT_FAULT shows it. The fault cases do
  not exercise those faults; the outcomes in the specification rest on
  full-top runs of the design review (rows R41-1 and R41-2), which the
  project does not keep. A copy or a late beat that arrives in another
  beat's due cycle is written in its place, which the echo cannot see.
- The sign-off's bench may not reach inside the block, and no fault can be
  made at its ports, so the sign-off's mutants cannot see the echo's fault
  logic (design review R41-6). The fault cases and their self-test, which
  fails on broken copies of the arbiter, stand in for it outside the
  sign-off.
- The Murphi model of the credit echo loses unmarked beats only, and runs
  two faults with two samples a tile; the Python model has grd_ready high
  throughout and no replaced beat (model/murphi/README.rst on the patched
  copy).
- The mutants check counts survivors 28, 92 and 93 at the ECO'd top
  (release 4.0's 29, 92 and 93, renumbered by the patch's edits) and 106
  and 109 in the lane, since its own proof starts from zeros, without the
  lane's contract or the length of the reset. `make formal` proves each
  one changes nothing the block uses. The proof of 93 assumes two rules of
  the interface specification (Registers) that it does not prove of the
  lane: the window size changes only while the weight unit, its staging
  and the spread are empty, and no kernel write meets a table read. The
  proofs of 109 join a proof of the lane under its contract with a proof
  that the block keeps it, by an argument that is not checked by a tool,
  and the block's side is proved for lane 0 at STAGE_DEPTH 2 alone.
- The flow repeats on 7 and on 15 cores since optimize_mirroring is left
  out (repeat-1), which also explains release 3.1's lane, whose clock tree
  stage mirrored one cell more in one run than in another. No build on
  another machine was made in this release.
- The flow's own static drop of the top reads 1.53% on VDD (1.54% in
  release 4.2, 2.03% in release 4.1, 0.79% in release 3.1) against sign-off's 0.43%, because it takes an activity of
  0.1 for the workload and the layer resistances that the flow's parasitic
  estimates leave in the database (Covellite-GRD plan, Flow and sign-off drop);
  sign-off's is held to the limit. Why the flow's figure rose with the
  strip-less floorplan was not looked into; the ECO'd top reads the same.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, sizes, the outline at RTL freeze and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, formats, arithmetic and resets.
- [doc/design_review.rst](doc/design_review.rst): the design review and the test of each finding.
- [doc/integration.rst](doc/integration.rst): how to place and connect the block, with the pin table of the routed top.
- [model/murphi/README.rst](model/murphi/README.rst): the protocol and pipeline models.
- [runs/README.rst](runs/README.rst): every run that decided something, with its figures.

## Tools

The flow needs the tools of this machine image on the PATH: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
the IHP SG13G2 kit under `$PDK_ROOT`. Sign-off is the installed `signoff`
command (version 1.6d); only `SIGNOFF PASS` counts as signed off. `make model`
needs Debian's `rumur`, and the model tests need `pytest`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (see below) |
| `make lane`, `make top` | the flow of one level through placement |
| `make lane-final`, `make top-final` | the flow to GDS, with the lane's views (LEF with antenna areas, and one Liberty a corner, each in a session of its own); the ECO stage on the routed database runs before the final stage |
| `make signoff` | from a clean checkout: both levels to GDS and the ECO on the routed top, `signoff run --record` at grd_lane, grd_top and grd_top_eco, `make checks` and `make handoff` on the ECO'd top, each step's status in build/release |
| `make release-check` | `signoff run --release` at grd_lane, grd_top and grd_top_eco, each level's status in build/release/release_check/status; fails unless all three exit 0 |
| `make eco-tree` | a copy of rtl/, tb/, model/ and formal/ under build/eco/tree with the patches of eco/ applied |
| `make eco`, `make eco-route`, `make eco-final` | the ECO on the base top's routed database: the patched RTL synthesized by the frozen script, the netlist patch placed and routed (eco/netlist_patch.py, eco/eco_route.tcl), the flow's timing ECO and final stage, and the GDS, in build/grd_top_eco |
| `make eco-frozen-list` | compares the frozen table's list of removed, moved and clock-tree cells in signoff/grd_top_eco.toml with the ECO's database (`UPDATE=1` writes it) |
| `make eco-formal` | `make formal` and its self-test on the patched copy |
| `make handoff`, `make flat-reports` | the hand-off views and the flat timing reports under build/handoff |
| `make integration-doc` | the pin table of doc/integration.rst from the routed top |
| `make pictures`, `make cell-reports` | the layout pictures in runs/, and each level's cells by kind |
| `make top-power-sources` | the top's feed points for the sign-off's drop analysis, for signoff/grd_top.toml |
| `make top-rc-fit` | the top's wire capacitance per layer, fitted to the extraction of its routed layout (flow/rc_grd_top.tcl) |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad case |
| `make formal`, `make formal-selftest` | proofs that the surviving mutants change nothing the block uses (bank_write_reset for lane 106, lane_closed_tile and top_closed_tile for lane 109, spread_slot_reset for top 92, product_low_byte for top 29, weight_valid2 for top 93), and each proof failing on its broken cases |
| `make bench-beat-loss`, `make bench-beat-loss-release40`, `make bench-beat-loss-selftest` | the nine drain fault cases (Verilator) on the patched RTL, the same cases on release 4.0's RTL with the outcome of each (build/bench/faults_release40/outcome.txt), and the cases failing on eight broken inputs |
| `make check-bench-vectors`, `make check-bench-vectors-selftest` | the bench's product vectors written again by tests/cases/gen_products.py and compared with the committed files, and the comparison failing on a changed sample |
| `make route-opens-selftest` | the route opens check of the ECO stage passing a joined block and failing on a wire short of its pin and on a net without a wire |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/grd_lane.toml`, then `signoff/grd_top.toml` and `signoff/grd_top_eco.toml` | sign-off, every check, in every mode |

`make signoff` ends with exit status 0 when every step does, and each
step's own status stands in build/release/status. `signoff run` exits 0 on
SIGNOFF PASS and on SIGNOFF OPEN, where the only items open are those listed
in tb/pending, 1 on SIGNOFF FAIL and 2 when a check cannot run; `make
checks` and `make handoff` exit non-zero on any miss. A release build whose
only open item is a listed sign-off goal therefore exits 0, and the verdict
lines that `make signoff` prints last tell PASS from OPEN.

`make ci` applies the patches of eco/ to a copy of the tree and runs
`signoff run --only lock,design,bench,coverage,mutants` on the ECO's
configuration and `--only lock,design,bench` at both released levels, the
unit tests of the Python model as released and as patched, the lane's flow
through global placement with its checks (unconstrained endpoints,
unmatched constraints, macro legality, supply connections), `signoff run
--early` on the lane's placed database and on the released and the patched
top's netlists, the floorplan check with its self-test, the pin order and
port budget check against doc/integration.rst, `make formal` with its
self-test on the released and the patched copy, the drain fault cases on
both RTLs with their self-test, the product vector comparison with its
self-test, the route opens check's self-test, the self-test of the
antenna check of the merged GDS and that of the antenna figures of the
blocks' abstracts.

Each stage saves a database and restarts only when the content of its
inputs changes. Thread counts are pinned by level in flow/settings.mk (lane
6, top 8). The flow places no cell by optimize_mirroring, whose choice did
not repeat from run to run (repeat-1); run antenna-5 on 15 cores and its
rebuild on 7 gave equal databases. Every ECO stage ends with
flow/route_opens.py, which fails the stage and removes its database when a
net's wires do not join all its pins.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases:

| Check | What it does | Result on the current layouts |
|---|---|---|
| `check-xprop` | four-state (Icarus) simulation of the RTL through both resets: no control output unknown after reset | passes |
| `check-scan` | a shift simulation (Verilator, cells from Liberty) through every chain of both levels | passes: lane 2 chains, top 5 chains (four through the lanes' chains, one in pclk) |
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast, and the worst slew on the top's data nets | **fails**: hold -0.111 ns at fast (-0.071 ns at slow) in both modes, setup +0.076 ns; worst data slew 1.093 ns (open in tb/pending) |
| `bench-beat-loss` | the nine drain fault cases on the patched RTL (also in CI) | passes: every case's labels, data, fault count, rate, entries, IDLE, RUN clear and BEAT_FAULT as specified |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs: lanes 55.3%, top logic 47.0% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels |
| `check-antenna-gds` | antenna ratios of the top's merged GDS, with the lanes' and SRAMs' metal and gates, by a copy of the kit's antenna deck written at run time in which a diode or driver counts only from the metal that joins it; any marker fails | passes: no marker (12 minutes at 8 threads) |
| `check-antenna-views` | the lane's abstract against its routed database: each pin's gate area net of the lane's own wire to its gates and a diffusion only where the lane joins one at the pin's layer, as flow/lef_antenna.py writes them; and each SRAM LEF that the lane flow reads against the kit's, with each gate area net of the SRAM's own partial metal (flow/sram_lef_antenna.py) | passes |
| `check-pins-budgets` | the north pins in the hub's order, the west pins above the north lanes on their documented layers in turn, both levels' port budgets as the timing tool reads their SDC, and (on the routed layouts) each lane's boundary slack in the flat design against the lane alone | passes: every lane's functional inputs and outputs and scan outputs keep at least the slack of the lane alone in both modes (worst outputs 3.714 ns flat against 1.618 alone) |

All figures are from release-4.3, on the ECO'd top. A miss of an own script stands in
tb/pending under a key without a colon, with its figure. The
floorplan check prints such a listed miss as open; the other scripts fail
on theirs.

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.

## Checks and hand-off of another top

`make checks` and `make handoff` read the base top's routed database by
default. Make variables name another top with the same file names, such as
the ECO'd top. The lane is always build/grd_lane, and the delivered
block keeps the name grd_top in every hand-off file and view.

| Variable | Default | Names |
|---|---|---|
| `TOP_BUILD` | build/grd_top | the top's routed database, DEF, GDS, netlist, parasitics and scan chains |
| `TOP_SIGNOFF` | build/signoff/grd_top | the top's sign-off run, for its netlist, parasitics and static drop currents |
| `TOP_RTL` | the files of designs/grd_top.json | the RTL of `check-xprop` |
| `CHECK_WORK` | build | the folder of the checks' outputs (flat/, scan/, xprop/, tm2/, pins_budgets/, antenna_gds/) |
| `HANDOFF` | build/handoff | the hand-off folder |

Another top should be given a CHECK_WORK of its own, because
flat_inputs.sh reuses its own extraction of a top while that extraction is
newer than the layout, so a shared folder could time one top on the other's
parasitics. `make signoff` runs the checks and the hand-off of the release
on the ECO'd top with the variables of ECO_TOP (eco/eco.mk):

```
make checks TOP_BUILD=build/grd_top_eco TOP_SIGNOFF=build/signoff/grd_top_eco \
    TOP_RTL='$(addprefix build/eco/tree/,$(RTL_grd_top))' CHECK_WORK=build/eco_checks
make handoff TOP_BUILD=build/grd_top_eco TOP_SIGNOFF=build/signoff/grd_top_eco \
    TOP_RTL='$(addprefix build/eco/tree/,$(RTL_grd_top))' CHECK_WORK=build/eco_checks
```

The logs of the top's timing views and abstract are written to
TOP_BUILD/logs. The self-tests read the base top whatever the variables
say.
