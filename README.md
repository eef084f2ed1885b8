# Covellite-GRD

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by 32x32
grid tile, spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window in one of four identical lanes, and returns every finished tile to the
hub on a 128-bit grid stream. It is built in IHP SG13G2 at 115 MHz. The lane
(`grd_lane`, five SRAMs) is a hardened partition placed four times under the
top level (`grd_top`).

![grd_top as routed: four lanes around the spine, the north strip, and the TopMetal2 straps over the die](runs/grd_top.png)

![grd_lane as routed: four tile SRAMs in two rows facing the logic band, the kernel table at its west end](runs/grd_lane.png)

Both levels are routed to GDS. The lane is **signed off** (`SIGNOFF PASS`,
grd_lane-signoff-4). The top is **not signed off**: its whole `signoff` run (grd_top-signoff-3, on
the top's current database top-final-4) passes 26 checks, DRC, LVS, equiv,
rtl, gate simulation, IR drop and levels among them, and fails four:
antenna (3 nets over the Metal4 ratio), slack (setup -0.884 ns at three
clock gate enables of the skid buffer), clocks (one reset synchronizer
register 0.68 ns from the mean arrival) and electrical (4 drivers over
300 fF). Each miss stands in signoff/pending with its figure.

RTL freeze is declared (doc/plan.rst, RTL freeze): the RTL under rtl/ is that
of commit "Register the engine state beside the configuration handshake",
and from here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message.

## Targets

Figures name the run that gave them; runs are described in
[runs/](runs/README.rst). Commits are named by their subject.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | bench `+test=workload` at STAGE_DEPTH 2 | "Bench: a tail phase after the workload ..." |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run | same |
| Lane setup at 8.70 ns, worst mode and corner, 5% OCV, 0.26 ns uncertainty | at least 0 | +0.707 ns | grd_lane-signoff-4 | "Lane sign-off passes on lane-final-4 ..." |
| Lane hold, worst mode and corner | at least 0 | +0.057 ns | grd_lane-signoff-4 | same |
| Top setup at 8.70 ns, lanes by their views | at least 0 | -0.884 ns, 3 of 9,370 endpoints, all clock gate enables (open) | grd_top-signoff-2 | "Scan: each lane's scan input behind an AND with scan_en; ..." |
| Top hold, lanes by their views | at least 0 | +0.017 ns | grd_top-signoff-2 | same |
| Flat timing, top and four lanes, setup at slow and hold at fast | at least 0 | setup -0.884 ns (the same paths), hold -0.011 ns at fast on a path of the top (open); lanes' boundary paths setup +1.41 ns, hold +0.068 ns at worst | flat-2 | same |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run | |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, doc/plan.rst | |
| Lane size | about 16,000 cells, 5 SRAMs | 36,572 cells placed and routed (34,786 at synthesis) | lane-final-4, grd_lane-signoff-4 | |
| Top size | about 14,000 cells | 22,839 cells placed and routed (11,131 at synthesis) | top-final-4, grd_top-signoff-3 | |
| Lane outline at 52% | fixed at RTL freeze | 1,420.80 x 1,485.54 um (2.111 mm2), 51.9% at the floorplan, 55.2% routed | lane-final-4 | |
| Die, spine from its busiest cut | fixed at RTL freeze | 3,202.56 x 3,114.72 um (9.975 mm2), spine 340.8 um, top logic at 27.2% of strip and spine | top-place-6 | |
| Channel between lanes | at most 40 um | 18.9 um | top-place-6 | |
| Lane static IR drop | at most 2.0% | 0.28% VDD, 0.36% VSS (flow); sign-off's own passes | lane-final-4, grd_lane-signoff-4 | |
| Top static IR drop, fed at the ends of the TopMetal2 straps | at most 1.0% | 0.41% (4.90 mV), fed at both ends of every TopMetal2 strap | grd_top-signoff-2 | |
| Power, workload | reported | lane 54.99 mW; top 235.6 mW, 220.0 of it the four lanes' own runs | grd_lane-signoff-4, grd_top-signoff-2 | |
| Coverage | 90% lines and branches | 100% and 100% | CI, `signoff --only coverage` | |
| Mutants | 26 of 30 and 14 of 20 control | top 29 and 18, lane 30 and 17 | grd_top-signoff-2, grd_lane-signoff-4 | |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF PASS; top SIGNOFF FAIL (26 passed; antenna, slack, clocks, electrical open) | grd_lane-signoff-4, grd_top-signoff-2 | |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset brings
a tie cell. The top's count is inflated by tie cells and hold cells in the
same way.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, sizes, the outline at RTL freeze and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, formats, arithmetic and resets.
- [doc/design_review.rst](doc/design_review.rst): the design review and the test of each finding.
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
| `make lane-final`, `make top-final` | the flow to GDS, with the lane's views (LEF, and one Liberty a corner, each in a session of its own) |
| `make pictures` | the layout pictures in runs/ |
| `make top-power-sources` | the top's feed points for the sign-off's drop analysis, for signoff/grd_top.toml |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad case |
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `signoff run signoff/grd_lane.toml`, then `signoff/grd_top.toml` | sign-off, every check, in every mode |

`make ci` runs `signoff run --only lock,design,bench` at both levels and
coverage and mutants at the top, the unit tests of the Python model, the
lane's flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections),
`signoff run --early` on the lane's placed database and the top's netlist,
and the floorplan check with its self-test.

Each stage saves a database and restarts only when the content of its
inputs changes. Thread counts are pinned by level in flow/settings.mk (lane
6, top 8), since a stage repeats exactly only at a fixed count.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases:

| Check | What it does | Result on the current layouts |
|---|---|---|
| `check-xprop` | four-state (Icarus) simulation of the RTL through both resets: no control output unknown after reset | passes |
| `check-scan` | a shift simulation (Verilator, cells from Liberty) through every chain of both levels | passes: lane 2 chains (1,268 and 1,267), top 5 chains (four of 3,603 through the lanes' chains, one of 73 in pclk) |
| `check-flat-timing` | flat timing in sta of the top with the four lanes' final netlists and each lane's parasitics by -path, func and scan_shift, setup at slow and hold at fast, against the lane alone at its budgets | runs; fails: setup -0.884 ns and hold -0.011 ns (flat-2), see grd_top-signoff-3 |
| `check-clock-boundary` | clock arrival at each lane's pin, its boundary registers and the top's registers across the boundary; utilization of the lanes and the top logic | runs; skews -1.40 to +0.83 ns at slow, lanes 55.2%, top logic 35.4% |
| `check-tm2-spacing` | TopMetal2 lines over 5 um wide keep 5 um from a neighbour beside them for over 50 um, on the GDS | passes (it found the channel pair of top-final-1) |
| `check-em` | DC current density of every supply segment of the sign-off's static drop analysis against the technology LEF | passes at both levels (worst 23.3% of the limit, top Metal1) |

The SDC sets no clock-path slew limit (set_max_transition -clock_path), so
no own check of it is needed; sign-off holds the clock-pin slew to 150 ps at
the typical corner.

## Open items

Each miss of a `signoff` run stands in signoff/pending with its figure.

- The top's four sign-off misses (grd_top-signoff-3): three antenna nets
  in the south station's FIFO that the route stage's repair left; three
  clock gate enables of the skid buffer at -0.884 ns (the gated branch's
  depth is taken from the enable's time, as in top-cts-2); the core reset
  synchronizer's first stage clocked 0.68 ns after the mean; four registers
  of the configuration crossing driving over 300 fF. Flat timing adds a
  hold miss of -0.011 ns at fast on a path of the top.
- Fixing them on the routed database needs an ECO stage. One was written
  and withdrawn in this pass: read back into the router, the routed top's
  diagonal pin-access steps were refused (DRT-1010), and with those nets
  unrouted too the router's first pass went far beyond a fresh route's
  violations. The fixes so far were made before detailed routing and cost a
  full run of the top each.
- The lane's figures in runs/signoff.csv are recorded; the top's are
  written by grd_top-signoff-3 and are not yet a passing record.
- The tile protocol model checks the stricter grant-after-beat-511 rule,
  not the RTL's equal-round-trip hand-over (design review M1).
