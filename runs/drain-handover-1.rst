drain-handover-1
================

A probe of the release 4.1 RTL (rtl/ with the patches of eco/, as ``make
eco-tree`` writes it) in Verilator, with the kit's SRAM models and the
bench's package, for figures of the Covellite-GRD interface specification
(Grid stream, Registers) and the Covellite-GRD plan (Configuration). The
probe's bench was a scratch file outside the repository and is not kept; it
drove the block alone, with a core reset, WINDOW and CTRL.RUN before each
trial and the kernel table loaded once.

Method
------

- Tile A (one sample with ``last`` set, in the middle of the tile) opens on
  lane 0, and tile B (the same) is sent a chosen number of cycles later and
  opens on lane 1. In a second set, two open tiles that never close take
  lanes 0 and 1 first, so that A and B drain from lanes 2 and 3.
- "Ahead" is the number of cycles from the edge at which B's sample was
  taken to the edge at which A's beat 511 is first valid. B's drain follows
  A's without a gap when B's beat 0 is valid in the cycle after A's beat 511
  is taken.
- The hand-over was measured with grd_ready at 1, and with grd_ready held at
  0 for 3 to 100 cycles from A's beat 400, 480, 490, 500, 505, 509 or 511,
  for every ahead from 28 to 78 cycles (one trial each, 918 trials).
- IDLE (the engine state that STATUS.IDLE reads) was watched after the last
  beat, and grd_valid inside each tile while four tiles of 40 samples
  drained under a random grd_ready.
- APB accesses at 400 pclk phases: CTRL writes, WINDOW and KERNEL writes,
  reads and refused writes, from the setup cycle to the edge that ends the
  access.

Results
-------

======================================  ====================  ====================
Figure                                  4x4                   6x6
======================================  ====================  ====================
lone sample taken to its beat 0 valid   49 cycles             63 cycles
least ahead without a gap (L)           48 cycles             62 cycles
ahead one cycle short of L              gap of 1 cycle        gap of 1 cycle
======================================  ====================  ====================

L was the same on lanes 1 and 3 and under every grd_ready stall, measured
from the cycle in which A's beat 511 was first valid. Every trial sent B's
sample on to its lane at once, so L here does not cover a sample that waits
in the input buffer behind another; run drain-handover-2 measured that case
and gives the specification's figures, 55 and 79 cycles. IDLE rose in the cycle
after the last beat was taken in every trial, with grd_ready at 1 and under
the random grd_ready. grd_valid fell inside no tile under the random
grd_ready. In clk, the handshake acknowledges a CTRL write, a read and a
refused access two cycles after its decision and a configuration write eight
cycles after (grd_cfg_cdc.sv, the handshake sequence); at the ports the
probe's accesses took 8 cycles of pclk, and configuration writes 10 or 11.
