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
| ![grd_top as routed: four lanes around the spine, the north strip, and the TopMetal2 straps over the die](runs/grd_top.png) | ![grd_top's floorplan: the lanes, and every standard cell coloured by its unit](runs/grd_top_floorplan.png) |

Release 3.1 is built from a clean clone by `make signoff` in one run (run
release-3.1 of commit 806b075, described in
[runs/release-3.1.rst](runs/release-3.1.rst)). The lane is **signed off**:
`SIGNOFF PASS`, 29 checks. The top is **not signed off**: its sign-off
passes 29 checks (DRC, LVS, routing, antenna, electrical, slack, clocks, IR
drop, gate simulation, equivalence, mutants and the rest) and leaves one
open, the die area goal: the die of 9.80 mm2 is over the 9.28 mm2 of the
goal, so the verdict is `SIGNOFF OPEN`. Three different directions were
tried on the 9.28 mm2 outline and none routed (doc/plan.rst, Towards the die
area goal); the goal stands in signoff/pending with its figure and cause.
Under the release bars (`make release-check`) the lane passes and the top
fails on that goal alone. `make checks` passes on the same layouts, and
`make signoff` ends with exit status 0.

Release 3.1 changes, against release 3.0:

- The top's flow holds its side of every lane pin's budget as an
  implementation constraint, and a slew limit of 1.2 ns on its data nets
  (doc/plan.rst, Budgets). In the flat design every lane's boundary now
  keeps at least the slack of the lane alone at its budgets; u_lane1's
  functional outputs, at 0.662 ns in release 3.0, keep 4.392 ns.
- Each drained beat carries a tile-end marker from the lane's beat number,
  and the grid output register numbers the beats and frees the tags at the
  markers, so a lost or repeated beat mislabels at most the rest of its
  tile, and beat 0 of the next when the marked beat is lost (design review A5; an RTL change after RTL freeze, interface
  specification, Tile-end marker). `make bench-beat-loss` loses two beats in
  the drain chain and checks the tiles after them.
- The workload run ends with product vectors that drive every bit of the
  spread's byte products that can reach a grid sum, in every lane, for 4x4
  and 6x6, back to back and with gaps; every surviving mutant has a proof in `make formal`
  (runs/mutants-2.rst).
- Every ECO stage ends with a check for open nets (flow/route_opens.py), and
  the ECO no longer leaves the antenna repair's drawing of a global route on
  a net, which left two ports open in the first release-3.1 run.

## Targets

Figures come from release-3.1 (commit 806b075) unless another run is named;
runs are described in [runs/](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | release-3.1, bench `+test=workload` at STAGE_DEPTH 2 |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.453 ns | release-3.1 |
| Lane hold, worst mode and corner | at least 0 | +0.059 ns | release-3.1 |
| Top setup at 8.70 ns, lanes by their views | at least 0 | +0.170 ns | release-3.1 |
| Top hold, lanes by their views | at least 0 | +0.095 ns | release-3.1 |
| Flat timing, top and four lanes, setup at slow and hold at fast, both modes | at least 0 | setup +0.302 ns, hold +0.068 ns | release-3.1, `make check-flat-timing` |
| Lane boundary in the flat design against the lane alone at its budgets | no less than alone | functional: inputs 2.992 ns against 1.474, outputs 3.964 ns against 1.798 (worst lanes); scan outputs in scan_shift 16.829 against 14.298 | release-3.1, `make check-pins-budgets-flat` |
| Slew on the top's data nets, slow corner | 1.2 ns (the flow's limit; the kit allows 2.507) | 0.965 ns at _9372_/A | release-3.1, `make check-flat-timing` |
| Clock gate enables of the top, slow corner | at least 0 | +0.325 ns at worst (u_smp_in.u_head_gate) | release-3.1, build/grd_top/reports/6_final_clock_gates.txt |
| Port registers within 0.5 ns of the mean clock arrival | at most 0.5 ns | top 0.328 ns, lane 0.231 ns | release-3.1 |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, doc/plan.rst |
| Output buffer at one beat per cycle | no credit withheld with grd_ready high | 11 entries, RTL assertion full_rate (fires at 10) | every bench run |
| Lane size | about 16,000 cells, 5 SRAMs | 36,671 cells placed and routed (34,786 at synthesis) | release-3.1 |
| Top size | about 14,000 cells | 14,081 cells placed and routed (8,794 at synthesis), 648 of them tie cells shared by nearby pins | release-3.1 |
| Lane die | at most 2,111,000 um2 | 1,420.80 x 1,485.54 um (2,110,655 um2), 55.3% routed | release-3.1 |
| Top die | at most 9,280,000 um2 | 3,145.92 x 3,114.72 um (9,798,660 um2), spine 284.16 um (open) | release-3.1, top-outline-1 to -9 |
| Channel between lanes | at most 40 um | 18.9 um | release-3.1 |
| Lane static IR drop | at most 2.0% | 0.10% on the worse rail | release-3.1 |
| Top static IR drop, fed at both ends of every TopMetal2 strap | at most 1.0% | 0.41% on the worse rail | release-3.1 |
| Power, workload, typical corner | reported | lane 54.01 mW; top 231.4 mW, with each lane counted at its own run's 54.0 mW | release-3.1 |
| Coverage | 90% lines and branches | lane 100% and 100%; top 100% of 863 lines and 99.3% of branches (304 of 306: the lost and repeated marker cases, reached by `make bench-beat-loss` alone) | release-3.1 |
| Mutants | 85% and 70% control | top 29 of 30 and 18 of 20; lane 30 of 30 and 18 of 20; each survivor proved by `make formal` to change nothing the block uses | release-3.1, runs/mutants-2.rst |
| DRC and LVS | clean | 0 markers, LVS passes at both levels, no open net | release-3.1 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, the die area goal alone open | release-3.1 |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset brings
a tie cell. doc/plan.rst (Size as placed) gives both levels' cells by kind.

## Release 3.1

`make handoff` writes the hand-off views under build/handoff/, listed with
their corner or mode and checksum in build/handoff/MANIFEST.csv (28 files in
release-3.1):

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

Open at release 3.1:

- Die area of the top, 9.80 mm2 against 9.28, in signoff/pending. On the
  9.28 mm2 outline the spine series (top-outline-1 to -4), the strip-less
  spine with and without the area RTL (top-outline-5, -6) and the area RTL on
  the strip (top-outline-7) failed legalization or overflowed. Spines of
  230.4 and 240 um (9.63 and 9.66 mm2) reached zero overflow with the area
  RTL, but the global-route stage's repair stopped there and hold read -3.6
  to -4.5 ns before its repair, for a cause not found (top-outline-8), so
  the release keeps 284.16 um.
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
- The flow does not repeat exactly from run to run: the lane's clock tree
  stage mirrored 15,982 cells in one run and 15,983 in another from the
  same placed database, and every later stage differs from there (lane
  setup +0.526 ns against +0.453 ns). A rebuild gives a layout and figures
  near, but not always equal to, those above.
- The flow's own static drop of the top reads 0.79% on VDD against
  sign-off's 0.41%, because it takes an activity of 0.1 for the workload and the layer resistances
  that the flow's parasitic estimates leave in the database (doc/plan.rst,
  Flow and sign-off drop); sign-off's is held to the limit.

Release 3.0 (tag release-3.0, run release-3) had the same outline, 13,563
top cells, no tile-end marker, and u_lane1's outputs at 0.662 ns in the
flat design against 1.840 ns alone. Release 2.0 (tag release-2.0, run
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
in signoff/pending, 1 on SIGNOFF FAIL and 2 when a check cannot run; `make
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
in one run than in another from the same inputs (runs/release-3.1.rst), so
a rebuild can differ from the recorded figures. Every ECO stage ends with
flow/route_opens.py, which fails the stage and removes its database when a
net's wires do not join all its pins.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases:

| Check | What it does | Result on the current layouts |
|---|---|---|
| `check-xprop` | four-state (Icarus) simulation of the RTL through both resets: no control output unknown after reset | passes |
| `check-scan` | a shift simulation (Verilator, cells from Liberty) through every chain of both levels | passes: lane 2 chains, top 5 chains (four through the lanes' chains, one in pclk) |
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast, and the worst slew on the top's data nets | passes: setup +0.302 ns, hold +0.068 ns; worst data slew 0.965 ns |
| `bench-beat-loss` | the lost-beat bench case (also in CI) | passes: the tiles after each lost beat leave with their own tags and beat numbers |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs: lanes 55.3%, top logic 31.7% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels |
| `check-pins-budgets` | the north pins in the hub's order, the west pins in the strip, both levels' port budgets as the timing tool reads their SDC, and (on the routed layouts) each lane's boundary slack in the flat design against the lane alone | passes: every lane's functional inputs and outputs and scan outputs keep at least the slack of the lane alone in both modes (worst outputs 3.964 ns flat against 1.798 alone) |

All figures are from release-3.1. A miss of an own script stands in
signoff/pending under a key without a colon, with its figure. The
floorplan check prints such a listed miss as open; the other scripts fail
on theirs.

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.
