# Covellite-GRD

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by 32x32
grid tile, spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window in one of four identical lanes, and returns every finished tile to the
hub on a 128-bit grid stream. It is built in IHP SG13G2 at 115 MHz. The lane
(`grd_lane`, five SRAMs) is a hardened partition placed four times under the
top level (`grd_top`).

![grd_lane as routed: four tile SRAMs in two rows facing the logic band, the kernel table at its west end](runs/grd_lane.png)

The routed lane partition is shown above. The design is **not signed off**.
The lane is routed to GDS and its first whole `signoff` run passes 26 checks
(DRC and LVS among them) with three open. The top is placed and its clock
tree, routing and GDS are the next work.

## Targets

Figures name the run that gave them; runs are described in
[runs/](runs/README.rst). Commits are named by their subject.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | bench `+test=workload` at STAGE_DEPTH 2 | "Bench: a tail phase after the workload ..." |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run | same |
| Lane clock at slow, 5% OCV, 0.26 ns uncertainty | setup slack at least 0 | +0.719 ns routed, extracted | grd_lane-signoff-1 | "First whole sign-off run of the lane ..." |
| Lane hold at fast | at least 0 | -0.019 ns, 1 of 5,525 endpoints (open) | grd_lane-signoff-1 | same |
| Top clock at slow, ideal clocks | placed WNS no worse than -0.44 ns | +0.377 ns placed | top-place-2 | "Register the engine state beside ..." |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion sample_latency | every bench run | |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL, doc/plan.rst | |
| Lane size | about 16,000 cells, 5 SRAMs | 36,364 cells placed and routed (28,403 logic cells at synthesis) | grd_lane-signoff-1 | |
| Top size | about 14,000 cells | 17,704 cells placed at STAGE_DEPTH 2 (4,348 tie cells) | top-place-2 | |
| Lane outline at 52% | fixed at RTL freeze | 1,420.8 x 1,485.5 um, 55.1% routed | grd_lane-signoff-1 | |
| Die | fixed at RTL freeze | 3,000.5 x 3,114.7 um | top-place-2 | |
| Channel between lanes | at most 40 um | 18.9 um | top-place-2 | |
| Lane static IR drop | at most 2.0% | 0.10% (1.16 mV), fed at the lane's TopMetal1 pins | grd_lane-signoff-1 | |
| Top static IR drop | at most 1.0% | not measured | | |
| Lane power, workload | reported | 54.9 mW at typical | grd_lane-signoff-1 | |
| Coverage | 90% lines and branches | 100% and 100% | CI, `signoff --only coverage` | |
| Mutants | 26 of 30 and 14 of 20 control | top 29 and 18, lane 30 and 17 | `signoff --only mutants` | "Bench: a tail phase ..." |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF FAIL (26 passed; slack, gatesim, record open); top not run | grd_lane-signoff-1 | |

The lane holds more than twice the planned cells: its multipliers are split
into half products to meet 8.70 ns at the slow corner, and every flip-flop
of the kit has a reset pin, so each flip-flop with a synchronous reset brings
a tie cell. The top's count is inflated by tie cells in the same way.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking, sizes and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, formats, arithmetic and resets.
- [doc/design_review.rst](doc/design_review.rst): the design review and the test of each finding.
- [model/murphi/README.rst](model/murphi/README.rst): the protocol and pipeline models.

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
| `make model` | the Murphi models, outside CI |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |

`make ci` runs `signoff run --only lock,design,bench` at both levels and
coverage and mutants at the top, the unit tests of the Python model, the
lane's flow through global placement with its checks (unconstrained
endpoints, unmatched constraints, macro legality, supply connections),
`signoff run --early` on the lane's placed database and the top's netlist,
and the floorplan check with its self-test.

## Own checks

`make checks` runs the project's own scripts, and `make checks-selftest`
shows each failing on a bad case in tests/cases: a four-state reset
simulation in Icarus (passes on the RTL), a scan shift through every chain
(passes on the routed lane, chains of 1,268 and 1,267 flops), flat timing of
both levels, skew and insertion across the lane boundary, TopMetal2 spacing
and current density. The last four need the routed top and have not run on
it. The SDC sets no clock-path slew limit, so no check of it is needed.

## Open items

Each miss of a `signoff` run stands in signoff/pending with its figure.

- The top's clock tree, routing, GDS and whole `signoff` run, then flat
  timing and the remaining own checks.
- The lane's hold path (-0.019 ns at fast), the random-start gate
  simulations, which stop on the top level's RTL assertions before the reset
  synchronizer has asserted the internal reset, and the first recorded
  sign-off figures (runs/signoff.csv).
- RTL freeze is not declared.
