drain-handover-2
================

A probe of the release 4.1 RTL (rtl/ with the patches of eco/, as ``make
eco-tree`` writes it) in Verilator 5.046, with the kit's SRAM models and the
bench's package, for the figure L of the Covellite-GRD interface
specification, Grid stream: how long before the current tile's beat 511 is
first valid the last sample of the next tile must be taken for its drain to
follow without a gap, when that sample does not go on to its lane at once.
The probe's bench was a scratch file outside the repository and is not kept,
and it is not run in CI. It drove the block alone, with a core reset,
WINDOW and CTRL.RUN before each trial and the kernel table loaded once, and
was built three times, with STAGE_DEPTH 2 (the release value), 4 and 6.

Method
------

"Ahead" is the number of cycles from the edge that took the next tile's
last sample to the edge at which the current tile's beat 511 is first
valid, and the gap is the number of cycles without a valid beat between the
edge that takes beat 511 and the next tile's beat 0. grd_ready was held at 1.

- Behind a sample for a full staging FIFO: tile X (tag 1, one sample) opens
  on lane 0. After d cycles, tile A (tag 5) streams samples without ``last``
  to lane 1, offered back to back, so that lane 1's staging FIFO fills and
  one A sample is taken every C cycles (C = 8 for 4x4, 18 for 6x6). After
  A's j-th sample the hub offers tile Y (tag 2, one sample), which opens on
  lane 2, and then goes on with A. Three tiles are open, in strict rotation.
  d ran from 0 to C - 1, and j from 50 to 78 at 4x4 and from 20 to 38 at
  6x6: 232 trials at 4x4 and 342 at 6x6 at each depth, with ahead from -43
  to 376 cycles.
- Behind a reused tag: tile X (tag 1, one sample) opens on lane 0; k cycles
  later (k = 0 to 300 in steps of 50) the hub opens a new tile with tag 1,
  one sample, and then tile Y (tag 2, one sample). Seven trials for each
  window and depth.

Results
-------

Behind a sample for a full staging FIFO, in every trial at every depth, Y's
sample stayed C cycles in the input buffer (8 for 4x4, 18 for 6x6) from the
edge that took it to the edge that sent it to its lane, against one cycle
for a sample that goes on at once:

=========================================  ==============  ==============
Figure                                     4x4             6x6
=========================================  ==============  ==============
Y's sample in the input buffer             8 cycles        18 cycles
largest ahead that left a gap              54 (gap 1)      78 (gap 1)
least ahead without a gap (L)              55 cycles       79 cycles
worst gap at ahead 40 to L - 1             L - ahead       L - ahead
=========================================  ==============  ==============

No trial with ahead at or above L left a gap, at STAGE_DEPTH 2, 4 or 6.

Behind a reused tag, Y's sample stayed in the input buffer until the edge at
which X's beat 511 was first valid (256 to 556 cycles at 4x4, 270 to 570 at
6x6). The new tile of tag 1 drained next, its beat 0 valid 46 cycles (4x4)
or 60 cycles (6x6) after the edge that took X's beat 511, and Y's beat 0
came 558 (4x4) or 572 (6x6) cycles after it, at every k and depth. No
choice of L covers a sample taken behind one that waits for a lane.

L from the design
-----------------

A sample that goes on to its lane at once needs to be taken 48 cycles (4x4)
or 62 cycles (6x6) before the current tile's beat 511 is first valid
(run drain-handover-1). A sample for a lane whose staging FIFO is full
waits at the head of the input buffer until that lane's input register takes
a sample and its credit returns, which happens once every C cycles while the
lane has samples queued (one sample's updates, Covellite-GRD plan,
Throughput). smp_ready comes from a register and is 0 while the second entry
of the input buffer is full, so a sample can be taken behind the waiting one
at the earliest at the edge after the previous sample for that lane was
sent, and it is sent one edge after the waiting one: at most C cycles in the
buffer, C - 1 more than at once. L is therefore 48 + 7 = 55 for 4x4 and
62 + 17 = 79 for 6x6, and every trial above reached that bound. The
dispatcher has no other wait within the Hub contract: a new tile finds a
free lane, because a tile's lane is free before its beat 511 can be valid
(interface specification, Registers, IDLE), and the configuration handshake
never sends a word while the input buffer holds a sample.

The Covellite-GRD interface specification, Grid stream, gives L as 55 for
4x4 and 79 for 6x6, with the condition that no sample ahead of the last
sample waits for a lane (the first sample of a tag reused while its earlier
tile is open). It gave 48 and 62 before, from drain-handover-1, which sent
only samples that went on to their lanes at once.

What this probe does not show: trials with grd_ready stalls, a STATUS read
or other APB accesses around Y's sample, and samples of Y's tile ahead of
its last one were not run here; the condition "that tile's lane has no
other sample to update" excludes the last case.
