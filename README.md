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
| ![grd_top as routed: four lanes around the spine, and the TopMetal2 straps over the die](runs/grd_top.png) | ![grd_top's floorplan: the lanes, and every standard cell coloured by its unit](runs/grd_top_floorplan.png) |

Release 4.0 is built from a clean clone by `make signoff` in one run (run
release-4.0 of commit 1fa14da, described in
[runs/release-4.0.rst](runs/release-4.0.rst)). Both levels are **signed
off**: the lane `SIGNOFF PASS` with 29 checks, and the top `SIGNOFF PASS`
with 30 checks (DRC, LVS, routing, antenna, electrical, slack, clocks, IR
drop, gate simulation, equivalence, mutants, the goals and the rest), on a
die of 9,271,326 um2 within the 9.28 mm2 goal. Under the release bars
(`make release-check`) both levels pass. `make checks` passes on the same
layouts, and `make signoff` ends with exit status 0. One own check stands
open in tb/pending: the floorplan check's rule for the spine's cut (484
signals after placement against 382 tracks by the plan's track use), which
the spine does not meet although it routes without overflow.

Release 4.0 changes, against release 3.1:

- The lane's tie cells are shared by nearby pins, as at the top (up to 8
  pins within 30 um), and its outline is derived again from the cells that
  the flow places: 1,420.80 x 1,455.30 um (2,067,690 um2, from 2,110,655),
  33,702 cells routed (from 36,671).
- The top has no north strip. The spine runs the die's height and holds
  every top cell, a plain band over the north lanes carries the west pins'
  wires, the spine is 270.72 um wide, and the channel between the lanes and
  the south margin are one row each (Covellite-GRD plan, Towards the die
  area goal): die 3,132.48 x 2,959.74 um, 9,271,326 um2, from 9,798,660 um2.
- The top's routing no longer passes through the channels or between a lane
  and the die's edges away from the spine. Those regions formed rings round
  the lanes that global routing took when the spine was full, which was the
  cause of the -3.6 to -4.5 ns of hold that spines below 284 um met at global
  route (the record of run top-grt-5).
- The west pins lie on Metal3 and Metal5 in turn beside the band over
  u_lane0; the integration guide, its pin table and `make check-pins-budgets`
  follow, and the sign-off's feed points follow the new grid.
- The open items stand in tb/pending, the one list of open items that the
  locked files allow.

## Targets

Figures come from release-4.0 (commit 1fa14da) unless another run is named;
runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | release-4.0, bench `+test=workload` at STAGE_DEPTH 2 |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.389 ns | release-4.0 |
| Lane hold, worst mode and corner | at least 0 | +0.051 ns | release-4.0 |
| Top setup at 8.70 ns, lanes by their views | at least 0 | +0.087 ns | release-4.0 |
| Top hold, lanes by their views | at least 0 | +0.095 ns | release-4.0 |
| Flat timing, top and four lanes, setup at slow and hold at fast, both modes | at least 0 | setup +0.087 ns, hold +0.059 ns | release-4.0, `make check-flat-timing` |
| Lane boundary in the flat design against the lane alone at its budgets | no less than alone | functional: inputs 2.532 ns against 1.464, outputs 3.750 ns against 1.802 (worst lanes); scan outputs in scan_shift 16.777 against 14.296 | release-4.0, `make check-pins-budgets-flat` |
| Slew on the top's data nets, slow corner | 1.2 ns (the flow's limit; the kit allows 2.507) | 1.067 ns at u_north_station.g_stage[0].u_fifo.push_data[31]_reg/D | release-4.0, `make check-flat-timing` |
| Clock gate enables of the top, slow corner | at least 0 | +0.198 ns at worst (u_drain_arb.u_output_gate) | release-4.0, build/grd_top/reports/6_final_clock_gates.txt |
| Port registers within 0.5 ns of the mean clock arrival | at most 0.5 ns | top 0.408 ns, lane 0.299 ns | release-4.0 |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, Covellite-GRD plan (Lane update pipeline) |
| Output buffer at one beat per cycle | no credit withheld with grd_ready high | 11 entries, RTL assertion full_rate (fires at 10) | every bench run |
| Lane size | about 16,000 cells, 5 SRAMs | 33,702 cells placed and routed (34,786 at synthesis), 711 of them tie cells shared by nearby pins | release-4.0 |
| Top size | about 14,000 cells | 14,224 cells placed and routed (8,794 at synthesis), 637 of them tie cells shared by nearby pins | release-4.0 |
| Lane die | at most 2,111,000 um2 | 1,420.80 x 1,455.30 um (2,067,690 um2), 55.3% routed | release-4.0 |
| Top die | at most 9,280,000 um2 | 3,132.48 x 2,959.74 um (9,271,326 um2), spine 270.72 um | release-4.0, top-outline-10 to -17 |
| Channel between lanes | at most 40 um | 3.78 um | release-4.0 |
| Lane static IR drop | at most 2.0% | 0.10% on the worse rail | release-4.0 |
| Top static IR drop, fed at both ends of every TopMetal2 strap | at most 1.0% | 0.41% on the worse rail | release-4.0 |
| Power, workload, typical corner | reported | lane 53.81 mW; top 231.2 mW, with each lane counted at its own run's 53.81 mW | release-4.0 |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% of 863 lines and 99.3% of branches (304 of 306: the lost and repeated marker cases, reached by `make bench-beat-loss` alone) | release-4.0 |
| Mutants | 85% and 70% control | top 29 of 30 and 18 of 20; lane 30 of 30 and 18 of 20; each survivor proved by `make formal` to change nothing the block uses | release-4.0, mutants-2 |
| DRC and LVS | clean | 0 markers, LVS passes at both levels, no open net | release-4.0 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS, top SIGNOFF PASS; both pass `--release` | release-4.0 |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset ties
that pin high, now through tie cells shared by nearby pins. The
Covellite-GRD plan (Size as placed) gives both levels' cells by kind.

## Release 4.0

`make handoff` writes the hand-off views under build/handoff/, listed with
their corner or mode and checksum in build/handoff/MANIFEST.csv (28 files in
release-4.0):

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

Open at release 4.0:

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
- The tile-end marker realigns the beat number and the tags, not the
  drain's credit count. After a lost beat the drain runs at 10 beats of 11
  (562 cycles for 511 beats), IDLE stays 0 and RUN cannot be cleared until
  a core reset. A repeated beat is not exercised and may overflow the
  output buffer while grd_ready is low; two faults in one tile, a loss on
  the north lanes and a loss with grd_ready low are not exercised. The
  assertions that exclude a lost or repeated beat hold in every other bench
  run. The lost-beat case's judge reads Verilator's assertion messages by
  their text.
- The mutants check counts survivors 29, 92 and 93 at the top and 106 and
  109 in the lane, since its own proof starts from zeros, without the
  lane's contract or the length of the reset. `make formal` proves each
  one changes nothing the block uses. The proof of 93 assumes two rules of
  the interface specification (Registers) that it does not prove of the
  lane: the window size changes only while the weight unit, its staging
  and the spread are empty, and no kernel write meets a table read. The
  proofs of 109 join a proof of the lane under its contract with a proof
  that the block keeps it, by an argument that is not checked by a tool,
  and the block's side is proved for lane 0 at STAGE_DEPTH 2 alone.
- The flow does not always repeat exactly from run to run: in release 3.1
  the lane's clock tree stage mirrored 15,982 cells in one run and 15,983
  in another from the same placed database, and every later stage differed
  from there. In release 4.0 the release run gave the same lane and top
  global-route figures as the runs before it (lane sign-off +0.389 ns and
  +0.051 ns in both, top global route +0.118 ns and +0.105 ns in both); the
  cause of the earlier difference is not found.
- The flow's own static drop of the top reads 2.03% on VDD (0.79% in
  release 3.1) against sign-off's 0.41%, because it takes an activity of
  0.1 for the workload and the layer resistances that the flow's parasitic
  estimates leave in the database (Covellite-GRD plan, Flow and sign-off drop);
  sign-off's is held to the limit. Why the flow's figure rose with the
  strip-less floorplan was not looked into.

Release 3.1 (tag release-3.1, run release-3.1) had the north strip, a
spine of 284.16 um, a die of 9,798,660 um2 over the die area goal (top
SIGNOFF OPEN) and a lane of 2,110,655 um2 with a tie cell for every tied
pin. Release 3.0 (tag release-3.0, run release-3) had the same outline,
13,563 top cells, no tile-end marker, and u_lane1's outputs at 0.662 ns in
the flat design against 1.840 ns alone. Release 2.0 (tag release-2.0, run
release-2) had 19,632 top cells, an abstract open over its south and east
margins, and a diode beside every lane pin; release 1.0 (tag release-1.0)
had the top's port skew at 0.555 ns.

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
| `make signoff` | from a clean checkout: both levels to GDS, `signoff run --record` at both levels, `make checks` and `make handoff`, each step's status in build/release |
| `make release-check` | `signoff run --release` at both levels |
| `make handoff`, `make flat-reports` | the hand-off views and the flat timing reports under build/handoff |
| `make integration-doc` | the pin table of doc/integration.rst from the routed top |
| `make pictures`, `make cell-reports` | the layout pictures in runs/, and each level's cells by kind |
| `make top-power-sources` | the top's feed points for the sign-off's drop analysis, for signoff/grd_top.toml |
| `make top-rc-fit` | the top's wire capacitance per layer, fitted to the extraction of its routed layout (flow/rc_grd_top.tcl) |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad case |
| `make formal`, `make formal-selftest` | proofs that the surviving mutants change nothing the block uses (bank_write_reset for lane 106, lane_closed_tile and top_closed_tile for lane 109, spread_slot_reset for top 92, product_low_byte for top 29, weight_valid2 for top 93), and each proof failing on its broken cases |
| `make bench-beat-loss`, `make bench-beat-loss-selftest` | the lost-beat bench case of design review A5 (Verilator), and the case failing on the drain without its tile-end markers and on markers set one beat early |
| `make check-bench-vectors`, `make check-bench-vectors-selftest` | the bench's product vectors written again by tests/cases/gen_products.py and compared with the committed files, and the comparison failing on a changed sample |
| `make route-opens-selftest` | the route opens check of the ECO stage passing a joined block and failing on a wire short of its pin and on a net without a wire |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/grd_lane.toml`, then `signoff/grd_top.toml` | sign-off, every check, in every mode |

`make signoff` ends with exit status 0 when every step does, and each
step's own status stands in build/release/status. `signoff run` exits 0 on
SIGNOFF PASS and on SIGNOFF OPEN, where the only items open are those listed
in tb/pending, 1 on SIGNOFF FAIL and 2 when a check cannot run; `make
checks` and `make handoff` exit non-zero on any miss. A release build whose
only open item is a listed sign-off goal therefore exits 0, and the verdict
lines that `make signoff` prints last tell PASS from OPEN.

`make ci` runs `signoff run --only lock,design,bench` at both levels and
coverage and mutants at the top, the unit tests of the Python model, the
lane's flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections),
`signoff run --early` on the lane's placed database and the top's netlist,
the floorplan check with its self-test, the pin order and port budget
check against doc/integration.rst, `make formal` with its self-test, the
lost-beat bench case and the product vector comparison with their
self-tests, and the route opens check's self-test.

Each stage saves a database and restarts only when the content of its
inputs changes. Thread counts are pinned by level in flow/settings.mk (lane
6, top 8). Even so the lane's clock tree stage has mirrored one cell more
in one run than in another from the same inputs (release-3.1), so a
rebuild can differ from the recorded figures. Every ECO stage ends with
flow/route_opens.py, which fails the stage and removes its database when a
net's wires do not join all its pins.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases:

| Check | What it does | Result on the current layouts |
|---|---|---|
| `check-xprop` | four-state (Icarus) simulation of the RTL through both resets: no control output unknown after reset | passes |
| `check-scan` | a shift simulation (Verilator, cells from Liberty) through every chain of both levels | passes: lane 2 chains, top 5 chains (four through the lanes' chains, one in pclk) |
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast, and the worst slew on the top's data nets | passes: setup +0.087 ns, hold +0.059 ns; worst data slew 1.067 ns |
| `bench-beat-loss` | the lost-beat bench case (also in CI) | passes: the tiles after each lost beat leave with their own tags and beat numbers |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs: lanes 55.3%, top logic 46.9% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels |
| `check-pins-budgets` | the north pins in the hub's order, the west pins above the north lanes on their documented layers in turn, both levels' port budgets as the timing tool reads their SDC, and (on the routed layouts) each lane's boundary slack in the flat design against the lane alone | passes: every lane's functional inputs and outputs and scan outputs keep at least the slack of the lane alone in both modes (worst outputs 3.750 ns flat against 1.802 alone) |

All figures are from release-4.0. A miss of an own script stands in
tb/pending under a key without a colon, with its figure. The
floorplan check prints such a listed miss as open; the other scripts fail
on theirs.

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.

## Checks and hand-off of another top

`make checks` and `make handoff` read release 4.0's routed top by default.
Make variables name another top with the same file names, such as the ECO'd
top of release 4.1. The lane is always build/grd_lane, and the delivered
block keeps the name grd_top in every hand-off file and view.

| Variable | Default | Names |
|---|---|---|
| `TOP_BUILD` | build/grd_top | the top's routed database, DEF, GDS, netlist, parasitics and scan chains |
| `TOP_SIGNOFF` | build/signoff/grd_top | the top's sign-off run, for its netlist, parasitics and static drop currents |
| `TOP_RTL` | the files of designs/grd_top.json | the RTL of `check-xprop` |
| `CHECK_WORK` | build | the folder of the checks' outputs (flat/, scan/, xprop/, tm2/, pins_budgets/) |
| `HANDOFF` | build/handoff | the hand-off folder |

Another top should be given a CHECK_WORK of its own, because
flat_inputs.sh reuses its own extraction of a top while that extraction is
newer than the layout, so a shared folder could time one top on the other's
parasitics. `make signoff` runs the checks and the hand-off of release 4.1
on the ECO'd top with the variables of ECO_TOP (eco/eco.mk):

```
make checks TOP_BUILD=build/grd_top_eco TOP_SIGNOFF=build/signoff/grd_top_eco \
    TOP_RTL='$(addprefix build/eco/tree/,$(RTL_grd_top))' CHECK_WORK=build/eco_checks
make handoff TOP_BUILD=build/grd_top_eco TOP_SIGNOFF=build/signoff/grd_top_eco \
    TOP_RTL='$(addprefix build/eco/tree/,$(RTL_grd_top))' CHECK_WORK=build/eco_checks
```

The logs of the top's timing views and abstract are written to
TOP_BUILD/logs. The self-tests read release 4.0's top whatever the
variables say.
