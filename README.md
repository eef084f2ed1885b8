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

Release 3.0 is built from a clean checkout by `make signoff` (run
release-3, described in [runs/release-3.rst](runs/release-3.rst)). The lane
is **signed off**: `SIGNOFF PASS`, 29 checks. The top is **not signed off**:
its sign-off passes 29 checks (DRC, LVS, routing, antenna, electrical,
slack, clocks, IR drop, gate simulation, equivalence, mutants and the rest)
and leaves one open, the die area goal: the die of 9.80 mm2 is over the
9.28 mm2 of the goal, so the verdict is `SIGNOFF OPEN`. Three different
directions were tried on the 9.28 mm2 outline and none routed (doc/plan.rst,
Towards the die area goal); the goal stands in signoff/pending with its
figure and cause. Under the release bars (`make release-check`) the lane
passes and the top fails on that goal alone. `make checks` passes on the same layouts but for one
listed miss: in the flat design, u_lane1's outputs keep 0.662 ns of setup
slack against 1.840 ns for the lane alone at its budget (signoff/pending).

Release 3.0 changes the top's RTL after RTL freeze, for the die area goal:
the output buffer holds 11 entries of data alone, sized from its credit loop,
and the configuration reaches the lanes on the sample broadcast. Both were
reviewed first (doc/design_review.rst, rows A1 to A10). The top's cells fell
from 19,632 (466,890 um2) to 13,563 (365,551 um2) on the same outline.

## Targets

Figures come from release-3 unless another run is named; runs are described
in [runs/](runs/README.rst). The flow, RTL and bench of release-3 are those
of commit "ECO: antenna nets named in the report keep their escaped
brackets ...", the lane's layout and sign-off those of commit "Switch the
top to the area RTL by default ...", whose lane stages it keeps unchanged.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | release-3, bench `+test=workload` at STAGE_DEPTH 2 |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.409 ns | release-3 |
| Lane hold, worst mode and corner | at least 0 | +0.057 ns | release-3 |
| Top setup at 8.70 ns, lanes by their views | at least 0 | +0.126 ns | release-3 |
| Top hold, lanes by their views | at least 0 | +0.077 ns | release-3 |
| Flat timing, top and four lanes, setup at slow and hold at fast, both modes | at least 0 | setup +0.436 ns, hold +0.065 ns | release-3, `make check-flat-timing` |
| Lane boundary in the flat design against the lane alone at its budgets | no less than alone | functional outputs 0.662 ns against 1.840 (worst, u_lane1; listed in signoff/pending), scan outputs in scan_shift 16.753 against 14.326 | release-3, `make check-pins-budgets-flat` |
| Clock gate enables of the top, slow corner | at least 0 | +0.209 ns at worst (u_drain_arb.u_output_gate) | release-3, build/grd_top/reports/6_final_clock_gates.txt |
| Port registers within 0.5 ns of the mean clock arrival | at most 0.5 ns | top 0.293 ns, lane 0.229 ns | release-3 |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, doc/plan.rst |
| Output buffer at one beat per cycle | no credit withheld with grd_ready high | 11 entries, RTL assertion full_rate (fires at 10) | every bench run |
| Lane size | about 16,000 cells, 5 SRAMs | 36,671 cells placed and routed (34,786 at synthesis) | release-3 |
| Top size | about 14,000 cells | 13,563 cells placed and routed (8,628 at synthesis), 629 of them tie cells shared by nearby pins | release-3 |
| Lane die | at most 2,111,000 um2 | 1,420.80 x 1,485.54 um (2,110,666 um2), 55.3% routed | release-3 |
| Top die | at most 9,280,000 um2 | 3,145.92 x 3,114.72 um (9,798,660 um2), spine 284.16 um (open) | release-3, top-outline-1 to -9 |
| Channel between lanes | at most 40 um | 18.9 um | release-3 |
| Lane static IR drop | at most 2.0% | 0.10% on the worse rail | release-3 |
| Top static IR drop, fed at both ends of every TopMetal2 strap | at most 1.0% | 0.42% on the worse rail | release-3 |
| Power, workload, typical corner | reported | lane 54.00 mW; top 232.2 mW, with each lane counted at its own run's 54.0 mW | release-3 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | release-3 |
| Mutants | 85% and 70% control | top 29 of 30 and 19 of 20; lane 30 of 30 and 18 of 20 | release-3 |
| DRC and LVS | clean | 0 markers, LVS passes at both levels | release-3 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, the die area goal alone open | release-3 |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset brings
a tie cell. doc/plan.rst (Size as placed) gives both levels' cells by kind.

## Release 3.0

`make handoff` writes the hand-off views under build/handoff/, listed with
their corner or mode and checksum in build/handoff/MANIFEST.csv (28 files in
release-3):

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

Open at release 3.0:

- Die area of the top, 9.80 mm2 against 9.28, in signoff/pending. On the
  9.28 mm2 outline the spine series (top-outline-1 to -4), the strip-less
  spine with and without the area RTL (top-outline-5, -6) and the area RTL on
  the strip (top-outline-7) failed legalization or overflowed. Spines of
  230.4 and 240 um (9.63 and 9.66 mm2) reached zero overflow with the area
  RTL, but the global-route stage's repair stopped there and hold read -3.6
  to -4.5 ns before its repair, for a cause not found (top-outline-8), so
  the release keeps 284.16 um.
- The beat number is counted at the grid output register and never
  realigned from the lane's, so a lost beat would mislabel the beats after
  it (design review A5); the assertions that exclude a lost beat hold in
  every bench run.
- The top's surviving mutants are 28 (all: a bit of lane 3's spread
  product stuck at 1) and 93 (control: lane 2's valid2 in the weight unit
  stuck at 1), drawn in the lane's RTL; neither has an argument or a better
  test yet, since the testbench stays as locked. The lane's control
  survivors are 106 (write_m of bank 0 without its reset), which changes no
  pin of its bank for any reset of two cycles or more, proved by `make
  formal`, and 109, which cannot be reached from the top, whose dispatcher
  sends no sample to a closed lane. Mutant 91 of release-2's top (slot of
  lane 3's spread unit without its reset) is proved the same way; the tool
  counts it a survivor when its own proof of it runs out of processor time
  (run record mutants-1).
- The flow's own static drop of the top reads 0.83% on VDD against
  sign-off's 0.42%, because it takes an activity of 0.1 for the workload and
  the layer resistances that the flow's parasitic estimates leave in the
  database (doc/plan.rst, Flow and sign-off drop); sign-off's is held to the
  limit.

Release 2.0 (tag release-2.0, run release-2) had the same outline with
19,632 top cells, an abstract open over its south and east margins, and a
diode beside every lane pin; release 1.0 (tag release-1.0) had the top's
port skew at 0.555 ns.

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
| `make formal`, `make formal-selftest` | proofs that the reset mutants 91 (top) and 106 (lane) change nothing the lanes use, and each proof failing on its broken cases |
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
check against doc/integration.rst, and `make formal` with its self-test.

Each stage saves a database and restarts only when the content of its
inputs changes. Thread counts are pinned by level in flow/settings.mk (lane
6, top 8), since a stage repeats exactly only at a fixed count.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases:

| Check | What it does | Result on the current layouts |
|---|---|---|
| `check-xprop` | four-state (Icarus) simulation of the RTL through both resets: no control output unknown after reset | passes |
| `check-scan` | a shift simulation (Verilator, cells from Liberty) through every chain of both levels | passes: lane 2 chains, top 5 chains (four through the lanes' chains, one in pclk) |
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast | passes: setup +0.436 ns, hold +0.065 ns |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs: lanes 55.3%, top logic 31.2% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels |
| `check-pins-budgets` | the north pins in the hub's order, the west pins in the strip, both levels' port budgets as the timing tool reads their SDC, and (on the routed layouts) each lane's boundary slack in the flat design against the lane alone | fails on u_lane1's functional outputs (0.662 ns flat against 1.840 alone), listed in signoff/pending; pins and budgets pass |

All figures are from release-3. A miss of an own script stands in
signoff/pending under a key without a colon, with its figure. The
floorplan check prints such a listed miss as open; the other scripts fail
on theirs.

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.
