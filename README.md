# Covellite-GRD

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by 32x32
grid tile, spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window in one of four identical lanes, and returns every finished tile to the
hub on a 128-bit grid stream. It is built in IHP SG13G2 at 115 MHz. The lane
(`grd_lane`, five SRAMs) is a hardened partition placed four times under the
top level (`grd_top`).

![grd_top as routed: four lanes around the spine, the north strip, and the TopMetal2 straps over the die](runs/grd_top.png)

Release 2.0 is built from a clean checkout by `make signoff` (run
release-2, described in [runs/release-2.rst](runs/release-2.rst)). The lane
is **signed off**: `SIGNOFF PASS`, 29 checks. The top is **not signed off**:
its sign-off passes 29 checks (DRC, LVS, routing, antenna, electrical,
slack, clocks, IR drop, gate simulation, equivalence, mutants and the rest)
and leaves one open, the die area goal: the die of 9.80 mm2 is over the
9.28 mm2 of the goal, so the verdict is `SIGNOFF OPEN`. That goal stands in
signoff/pending with its figure and cause. Under the release bars
(`make release-check`) the lane passes and the top fails on that goal alone.
`make checks` passes on the same layouts; CI's floorplan check keeps one
listed miss (the spine cut).

RTL freeze is declared (doc/plan.rst, RTL freeze): the RTL under rtl/ is that
of commit "Register the engine state beside the configuration handshake",
and from here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets

Figures come from release-2 unless another run is named; runs are described
in [runs/](runs/README.rst). The flow, RTL and bench of release-2 are those
of commit "ECO: setup repair keeps the routed layout's buffers; port
register edits inside the incremental global route", with the pending list
of "Pending: port skew of the top passes ...".

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | release-2, bench `+test=workload` at STAGE_DEPTH 2 |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.409 ns | release-2 |
| Lane hold, worst mode and corner | at least 0 | +0.057 ns | release-2 |
| Top setup at 8.70 ns, lanes by their views | at least 0 | +0.115 ns | release-2 |
| Top hold, lanes by their views | at least 0 | +0.094 ns | release-2 |
| Flat timing, top and four lanes, setup at slow and hold at fast, both modes | at least 0 | setup +0.115 ns, hold +0.031 ns | release-2, `make check-flat-timing` |
| Lane boundary in the flat design against the lane alone at its budgets | no less than alone | functional outputs 1.967 ns against 1.840 (worst, u_lane2), scan outputs in scan_shift 16.633 against 14.326 | release-2, `make check-pins-budgets-flat` |
| Clock gate enables of the top, slow corner | at least 0 | +0.269 ns at worst (u_smp_in.u_spill_gate) | release-2, build/grd_top/reports/6_final_clock_gates.txt |
| Port registers within 0.5 ns of the mean clock arrival | at most 0.5 ns | top 0.319 ns, lane 0.229 ns | release-2 |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, doc/plan.rst |
| Lane size | about 16,000 cells, 5 SRAMs | 36,671 cells placed and routed (34,786 at synthesis) | release-2 |
| Top size | about 14,000 cells | 19,632 cells placed and routed (11,131 at synthesis), 775 of them tie cells shared by nearby pins | release-2 |
| Lane die | at most 2,111,000 um2 | 1,420.80 x 1,485.54 um (2,110,666 um2), 55.3% routed | release-2 |
| Top die | at most 9,280,000 um2 | 3,145.92 x 3,114.72 um (9,798,660 um2), spine 284.16 um from its cut (open) | release-2, top-outline-1 to -4 |
| Channel between lanes | at most 40 um | 18.9 um | release-2 |
| Lane static IR drop | at most 2.0% | 0.10% on the worse rail | release-2 |
| Top static IR drop, fed at both ends of every TopMetal2 strap | at most 1.0% | 0.42% on the worse rail | release-2 |
| Power, workload, typical corner | reported | lane 54.92 mW; top 236.5 mW, 219.7 of it the four lanes' own runs | release-2 |
| Coverage | 90% lines and branches | 100% and 100% at both levels | release-2 |
| Mutants | 85% and 70% control | top 29 of 30 and 19 of 20 (18 of 20 where the follow-up proof of mutant 91 reaches its processor-time cap); lane 30 of 30 and 18 of 20 | release-2, mutants-1 |
| DRC and LVS | clean | 0 markers, LVS passes at both levels | release-2 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF OPEN, the die area goal alone open | release-2 |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset brings
a tie cell. doc/plan.rst (Size as placed) gives both levels' cells by kind.

## Release 2.0

`make handoff` writes the hand-off views under build/handoff/, listed with
their corner or mode and checksum in build/handoff/MANIFEST.csv:

| View | grd_top | grd_lane |
|---|---|---|
| GDS | the top with the four lanes merged | the lane alone |
| LEF | abstract with pins and obstructions | abstract with pins, obstructions and each pin's antenna areas (flow/lef_antenna.py) |
| Liberty | slow, typical and fast, each written in a session of its own | slow, typical and fast, each written in a session of its own |
| Netlist | with and without physical-only cells | with and without physical-only cells |
| SPEF | slow, typical and fast | slow, typical and fast |
| SDC | func and scan_shift, as read by the timing tool | func and scan_shift |
| Timing reports | flat, setup at slow and hold at fast, both modes | |

[doc/integration.rst](doc/integration.rst) gives the outline, the pins in the
hub's order, clocks, resets, scan, power hookup, keep-outs, the SRAMs' BIST
ports and the port budgets; `make check-pins-budgets` holds the placed pin
order and the budgets to it in CI.

Open at release 2.0:

- Die area of the top, 9.80 mm2 against 9.28, in signoff/pending: the spine
  is set by the 408 to 416 signals at its busiest cuts, and narrower spines
  failed legalization or overflowed in global routing (top-outline-1, -2,
  -4). Carrying the configuration on the broadcast wires would still leave
  about 255 signals and a die of about 9.48 mm2 (doc/plan.rst, Outline at
  RTL freeze), so it was not built.
- The spine cut in CI's placement is 427 signals against the 400 it is
  sized for, in signoff/pending; the outline routes without overflow.
- Two of the lane's control mutants survive (18 of 20, limit 14): 106
  (write_m of bank 0 without its reset) changes no pin of its bank for any
  reset of two cycles or more, proved by `make formal`, and 109 cannot be
  reached from the top, whose dispatcher sends no sample to a closed lane.
  The top's survivors 27 and 92 are shown equivalent in the bench commit's
  message. The top's mutant 91 (slot of lane 3's spread unit without its
  reset) changes only the bank address while the bank is idle, also proved
  by `make formal`. The tool sets it aside when its own proof ends within
  its processor-time cap and counts it a survivor when it does not, so the
  top's control figure is 19 or 18 of 20 (run record mutants-1).
- The top's abstract is obstructed over its west margin, where the west
  pins are, and open over its south and east margins (10.7 and 10.1 um).
  scripts/top_abstract.py now writes it obstructed over the whole die but
  for an opening at each pin, and `make top-views-check` holds it to that.
  The top's diodes beside the lanes' pins predate the lane abstract's
  antenna areas. The flow's own static drop of the top reads 1.49% on VDD
  against sign-off's 0.42%, because it takes an activity of 0.1 for the
  workload and the layer resistances that the flow's parasitic estimates
  leave in the database (doc/plan.rst, Flow and sign-off drop); sign-off's
  is held to the limit.

Release 1.0 (tag release-1.0, run release-1) had the top's port skew at
0.555 ns and the lanes' scan feed-throughs outside the flat budget check;
both are closed in release 2.0.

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
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast | passes: setup +0.115 ns, hold +0.031 ns |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs: lanes 55.3%, top logic 39.1% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels |
| `check-pins-budgets` | the north pins in the hub's order, the west pins in the strip, both levels' port budgets as the timing tool reads their SDC, and (on the routed layouts) each lane's boundary slack in the flat design against the lane alone | passes: functional ports compared in func, scan ports in scan_shift |

All figures are from release-2. A miss of an own script stands in
signoff/pending under a key without a colon, with its figure. The
floorplan check prints such a listed miss as open; the other scripts fail
on theirs.

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.
