# Covellite-GRD

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by 32x32
grid tile, spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window in one of four identical lanes, and returns every finished tile to the
hub on a 128-bit grid stream. It is built in IHP SG13G2 at 115 MHz. The lane
(`grd_lane`, five SRAMs) is a hardened partition placed four times under the
top level (`grd_top`).

The design is **not signed off**. It is placed at both levels; clock tree,
routing, GDS and the full `signoff` runs are the next work.

## Targets

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput, 4x4, 512-sample tiles, steady state | at least 420 samples per kcycle | 438 | bench `+test=workload`, STAGE_DEPTH 2 | see git log: "Set STAGE_DEPTH to 2" |
| Throughput, whole run of 8 tiles per lane | reported beside it | 421 | same run | same |
| Clock | 8.70 ns at slow, 1.08 V, 125 C, 5% OCV | placed WNS +0.890 ns (lane), +0.763 ns (top), ideal clocks | lane-place-3, top-place-1 | see runs/README.rst |
| Sample to lane input register | at most 5 cycles | 4 cycles, RTL assertion | bench, all runs | |
| Grid word read-modify-write | at most 5 cycles | 3 cycles | lane RTL | |
| Lane size | about 16,000 cells, 5 SRAMs | 34,347 cells placed (3,513 tie cells) | lane-place-3 | |
| Top size | about 14,000 cells | 21,962 cells placed at STAGE_DEPTH 4 (5,116 tie cells) | top-place-1 | |
| Lane outline at 52% | fixed at RTL freeze | 1,420.8 x 1,485.5 um, 52.8% placed | lane-place-3 | |
| Die | fixed at RTL freeze | 3,017.8 x 3,114.7 um | top-place-1 | |
| Channel between lanes | at most 40 um | 18.9 um | top-place-1 | |
| Static IR drop | 2.0% lane, 1.0% top | not measured yet | | |
| Sign-off | SIGNOFF PASS at both levels | not run in full | | |

Runs and their records are in [runs/](runs/README.rst).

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

## Open items

- Clock trees, scan stitching, routing, GDS, and the hand-off views from the
  routed lane.
- Full `signoff run` at both levels, flat timing, the scan shift simulation,
  the four-state reset simulation and the power checks.
- RTL freeze is not declared.
