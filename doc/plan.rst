Covellite-GRD plan
==================

Covellite-GRD is the k-space gridding engine of a low-field MRI reconstruction
chip. It takes non-Cartesian samples from the memory hub, presorted by grid
tile, and spreads each one with a Kaiser-Bessel kernel over a 4x4 or 6x6
window of a 32x32 tile, halo included. Four identical lanes accumulate tiles
in parallel, and every finished tile is drained back to the hub on the grid
stream. The block is built in IHP SG13G2 and runs at 115 MHz. What is seen at
its ports and registers is given in the Covellite-GRD interface
specification. This plan gives the structure, the pipelines, the clocking,
the floorplan and the budgets.

Levels
------

The lane (``grd_lane``) is the hardened partition. It is built and signed off
once, and the top (``grd_top``) places it four times from its LEF, Liberty and
GDS.

============  ==============================  =================  ===========================
Level         Instances                       Own cells          SRAMs
============  ==============================  =================  ===========================
grd_lane      u_lane0 (north-west),           16,000 (estimate)  four 2P 512x32,
              u_lane1 (north-east),                              one 1P 256x32
              u_lane2 (south-west),
              u_lane3 (south-east)
grd_top       the block                       14,000 (estimate)  none
============  ==============================  =================  ===========================

As placed, the block therefore holds about 78,000 cells and 20 SRAMs. The cell
figures are estimates until the first synthesis and placement.

==================================  ======================  ======================================
SRAM                                Size (um)               Use in the lane
==================================  ======================  ======================================
RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77         tile memory, two banks of real and
                                                            imaginary sums (four macros)
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78         kernel table (one macro)
==================================  ======================  ======================================

Units
-----

==================  =====  ==============================================================
Module              Level  Job
==================  =====  ==============================================================
grd_top             top    integration and lane instances
grd_smp_in          top    sample skid buffer at the pins
grd_dispatch        top    tag to lane map, lane allocation, FIFO credits
grd_pair_station    top    sample broadcast, drain merge and credit relay of a lane pair
grd_stage_fifo      top    staging FIFO of one lane, STAGE_DEPTH entries
grd_drain_arb       top    drain grants, output buffer, grid output register
grd_apb             top    APB4 slave in pclk
grd_cfg_cdc         top    request and acknowledge handshake into clk, configuration
                           registers, status back to pclk
grd_lane            lane   partition top, boundary registers, lane state machine
lane_weight         lane   kernel table reads and interpolation
lane_spread         lane   window sequencer, weight products, sample scaling, tap masks
lane_bank           lane   read-modify-write pipeline of one bank, placed twice
lane_hazard         lane   address compare and forward select
lane_drain          lane   drain and clear sequencer, clear after reset
grd_sram_2p512x32   both   wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist
grd_sram_1p256x32   both   wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist
grd_clock_gate      both   wrapper of sg13g2_slgcp_1
grd_sync            both   two-stage synchronizer
==================  =====  ==============================================================

Pipeline and latencies
----------------------

Sample path
~~~~~~~~~~~

A sample passes five registers from the block's input register to the lane's
input register. The staging FIFO is fall-through, and the lane returns a FIFO
credit for every sample that its input register takes, so an uncontended
sample keeps this schedule.

=====  ====================================================  ================  ===========================
Cycle  Stage                                                 Unit              Place
=====  ====================================================  ================  ===========================
0      input register, a two-entry skid buffer               grd_smp_in        north strip
1      tag lookup, lane allocation, credit check             grd_dispatch      north strip
2      pair station: one 96-bit broadcast, a valid per lane  grd_pair_station  spine, beside the pair's
                                                                               lane pins
3      staging FIFO                                          grd_stage_fifo    spine, beside the lane's
                                                                               pins
4      lane input register                                   grd_lane          inside the lane
=====  ====================================================  ================  ===========================

The step from cycle 1 to cycle 2 is the longest wire of the top. The
broadcast to the south station runs about 2 mm down the spine in one cycle
(estimate), and it is buffered on Metal4 and TopMetal1. The limits on this
path are in `Budgets`_.

Lane update pipeline
~~~~~~~~~~~~~~~~~~~~

Inside the lane a sample is weighted by its density once, on one multiplier
(real, then imaginary). The weight unit reads the kernel table once per cycle,
2W reads a sample for a window of W. The spread sequencer walks the window
row by row, two neighbouring columns per cycle. Columns are interleaved over
the two banks by parity, so the two updates of a cycle always go to different
banks. At 4x4 the table is read in every cycle and a sample has no spare
cycle. The next sample's coordinates are therefore taken in the cycle of the
current sample's last table read, and the weights and the weighted sample are
double-buffered. A lane with a queued sample never skips an update slot.

Each bank is a pair of 2P SRAMs (real and imaginary) addressed by
``row * 16 + column / 2``. An update reads on port A and writes on port B:

======  ===================================================================================
Edge    Action
======  ===================================================================================
e0      port A registers the read address
e1      the read data is captured in a register beside the SRAM pins, with no logic in
        between, because the macro's clock-to-output is 6.6 ns at the slow corner
e1-e2   the hazard unit selects the newest value of the word, the sum is added and
        saturated, and it drives port B
e2      port B writes
======  ===================================================================================

An update to the same word one cycle later would read the stale word, and one
two cycles later reads at the edge of the write, which the 2P macro leaves
undefined. The hazard unit of each bank therefore keeps two entries, the sums
written in the last two cycles with their addresses, and forwards the newer
match ahead of the captured read data. Its entries shift every cycle. Bubbles
and masked slots enter as invalid, and a drain start or a reset clears both
entries, so no sum is carried into the next tile or across the clear.

A tap outside columns or rows 0 to 31 is masked and still takes its slot. A
masked slot enables neither SRAM port, because its wrapped address can alias a
real word (column 32 of row 11 gives 11 x 16 + 16 = 192, the word of columns 0
and 1 in row 12).

Throughput
----------

Each lane makes two grid updates per cycle, so a 4x4 sample takes 8 cycles and
a 6x6 sample 18, with no gap between samples. A lane cannot accumulate while
it drains, because both ports of its SRAMs are in use. At 4x4 with 512-sample
tiles a lane spends 4,096 cycles accumulating and 512 draining per tile, and
four lanes give at most

::

   4 x 512 / (4,096 + 512) = 2,048 / 4,608 = 0.444 samples per cycle

The requirement is 0.42 samples per cycle (420 per thousand cycles), which
leaves 2,048 / 0.42 - 4,608 = 268 cycles per tile and lane for dispatch,
pipeline fill and waiting for the drain. The drain must run at one beat per
cycle. At half rate a tile period is 4,096 + 1,024 cycles and the bound falls to
0.40.

Lanes that finish together drain one after another, and from then on they stay
staggered by 512 cycles. A run therefore starts with one slower round. With
the first round's drains in series, a run of N tiles per lane takes about
6,144 + 4,608 (N - 1) cycles plus dispatch and fill, and the whole-run average
is about 0.378, 0.407 and 0.423 samples per cycle at 2, 4 and 8 tiles per lane
(estimates). The workload run is at least eight tiles per lane in strict
rotation with grd_ready held high, and it measures the rate over whole tile
periods in the steady state, from the end of the first drain round to the
opening of the last tile. The README gives the whole-run average beside it.

Drain
-----

When the last update of a tile has been written, the lane requests a drain.
The arbiter grants the oldest request, and only one lane drains at a time.
The drain is credit-based. The arbiter holds the only count of free entries in
the output buffer, and the credits per grant and the lane's behaviour for each
credit are as given in the Covellite-GRD interface specification, Lane
partition. The tag is latched at grant and queued until the tile's last beat
leaves the output buffer, because the lane and its tag can be released while
beats of the tile still wait there.

Because one lane drains at a time, the drain buses merge on their way north.
The south pair station merges lanes 2 and 3, the north pair station merges
lanes 0 and 1 with the bus from the south station, and one drain bus runs
north of the north station. It carries the lane's drn_valid, a tile-end
marker and drn_data (130 signals). A station sets the marker when the lane's
drn_beat is 511, and the grid output register numbers the beats and frees the
tags at the markers, as given in the Covellite-GRD interface specification,
Tile-end marker. The rest of drn_beat is read only by the arbiter's order
assertion, so synthesis removes it from the chain. Credits take the reverse
path.

A station selects the beat to merge with registers of its own. A lane returns
a beat five cycles after the station drives its credit, so a five-stage copy
of the credits gives the select, and the RTL assertion select_copy holds it
equal to the lanes' drn_valid (it fires with the copy one stage shorter or
longer). drn_valid then loads only the merge's valid register and clock gate,
and the merge's selects start from registers at the clock edge. The
credits go to one lane at a time, so the selects are one-hot and the merge is
an and-or.

Output buffer depth
~~~~~~~~~~~~~~~~~~~

To drain at one beat per cycle, the buffer must hold as many beats as there
are cycles between the arbiter reserving an entry with a credit and that
entry being free again. An entry is free again when its beat moves into the
grid output register. The registered stages of that loop are:

==========================================  ==============  ==============
Stage                                       Northern lane   Southern lane
==========================================  ==============  ==============
arbiter credit register                     1               1
pair station                                1               1
north late stage or south return stage      1               1
lane input register                         1               1
lane, from the read to drn_valid            4               4
north station merge                         1               1
buffer write                                1               1
buffer read into the grid output register   1               1
Loop (cycles)                               11              11
==========================================  ==============  ==============

The buffer holds 11 entries, the fewest at which the drain runs at one beat
per cycle, and the RTL assertion full_rate checks that no credit is withheld
for want of an entry while grd_ready has been high. At 10 entries it fires in
every bench run. An entry holds the beat's 128 data bits and its tile-end
marker. The beat number is counted at the grid output register and realigned
at every marked beat, and the tile's tag is read there from the two-entry tag
queue, which advances when a marked beat leaves the buffer. The two entries
suffice because the grant after next waits for 511 more credits, which need
every beat of the older tile to have left the buffer first.

Credit echo
~~~~~~~~~~~

Release 4.1 brings the free count back into line after a lost or repeated
beat (Covellite-GRD interface specification, Credit recovery). The 8
registers after the arbiter's credit register, up to beat_valid, are as many
on a north lane as on a south one, so a beat reaches beat_valid exactly 8
cycles after its credit left. An 8-stage shift register of the credit
register's OR gives the cycles in which a beat is due. A due beat that is
missing frees its entry in that cycle, and a beat that is not due is not
written. Either sets a sticky fault flag, which STATUS shows as BEAT_FAULT
through one more register in the configuration block. Once the drain is
empty after a tile whose marked beat was lost, the tag queue and the labels
are set back as after a reset. The lanes, the stations and the ports are
untouched.

The change is made as a functional ECO on release 4.0's routed top
(eco/eco.mk). The patch script compares every register's next-state logic in
the two synthesized netlists by random simulation over 8,192 input vectors,
with registers, macros and ports as inputs, and copies only the logic of
those that differ. Its estimate, before placement:

==========================================  =====================================================
Item                                        Estimate
==========================================  =====================================================
registers added                             10 scan flip-flops (the echo's 8, the fault flag and
                                            its STATUS copy), none removed
registers and clock gates with new logic    free count (4), write pointer (4), write lap, the
                                            11 entry clock gates' enables, the tile gate, the
                                            beat count (9), the marker register, the tag read
                                            pointer, STATUS bit 3, and the 10 new flip-flops
                                            (53 pins)
logic added                                 144 gates, two clock leaf buffers for the new
                                            flip-flops (the 8 of the echo, and the 2 of the
                                            fault flag), 156 cells in all
logic removed                               106 cells left without a load, among them 11
                                            buffers of the old beat_valid fanout
place                                       beside the registers that each gate serves, in the
                                            spine, about x 1,440 to 1,600 um and y 1,350 to
                                            2,650 um
nets routed again                           about 220
scan                                        each new flip-flop joins the chain that passes
                                            nearest to it
==========================================  =====================================================

The paths that change end at the free count, the write pointer, the beat
count and the clock gates. In release 4.0 the free count's inputs had
+0.240 to +0.549 ns of setup slack at the final stage's estimate, and the
entry clock gates' enables more than 5 ns. The free count is formed from
registers, and take (from grd_ready) only selects between that count and one
more, as in release 4.0, so its slack is expected to stay within about
0.1 ns of release 4.0's. The top's worst path at sign-off, +0.087 ns, runs
from the read pointer through the buffer's read multiplexer to the grid
output register (u_drain_arb.read_pointer[2]_reg to grd_data[123]_reg), and
the patch leaves that logic as it is.

In the release run release-4.1 the patch was as estimated (156 cells added
and 105 removed, the diodes of the removed logic kept), and the flow's
timing ECO added 28 cells and resized 10 to repair what the extraction found
(-1.804 ns of setup and -0.162 ns of hold before repair). Against release
4.0's routed top the sign-off counted 184 cells added, 105 removed, 5 moved
and 573 nets with new wiring: the 216 that the patch routed again and those
that detailed routing and the antenna rounds touched beside them, which the
estimate left out. The worst path is now grd_ready to the tag read pointer
at +0.072 ns, whose next state also takes the idle realignment, against
release 4.0's +0.087 ns.

Clocking
--------

clk and pclk run at the periods given in the Covellite-GRD interface
specification, Clocks and resets, and are asynchronous to each other. The
constraints name each clock after its port.

==========================  ================================================
Item                        Value
==========================  ================================================
scan_shift, clk and pclk    40 ns, driven by the tester
setup uncertainty           0.26 ns, both modes
hold uncertainty            0.05 ns, both modes
clock groups                clk and pclk asynchronous
==========================  ================================================

=======  ================  ===========================================
Corner   Conditions        Use
=======  ================  ===========================================
slow     1.08 V, 125 C     setup and hold, 5% OCV
fast     1.32 V            setup and hold, 5% OCV
typical  1.20 V, 25 C      reference and power
=======  ================  ===========================================

At the fast corner the standard cells are characterized at -40 C and the SRAMs
at -55 C, and the two are used together.

clk enters on the west edge at the north strip. Its trunk runs east along the
strip to the spine and then down the spine, and the lanes' clock pins sit at
matching positions on their spine-facing edges, so the four lanes see about
the same insertion delay and one lane constraint set serves all four. pclk is
used only in the north strip (grd_apb and the pclk side of grd_cfg_cdc). The
clock gates are grd_clock_gate cells.

Modes
-----

There are two modes, func and scan_shift. Every flip-flop is on a scan chain,
and each chain stays within one clock. The ports and the assignment of chains
to clocks are given in the Covellite-GRD interface specification, Scan. Chains
0 to 3 run in clk. Chain i passes through the two chains of lane i (u_lane0
for chain 0, and so on) and a share of the top's clk flip-flops, chosen so
that the four chains are of about equal length. Chain 4 holds the pclk flip-flops. The lane's chains are
stitched at the lane level and joined at the top. Where a chain passes from
the top's registers into a lane's tree, a lockup latch (sg13g2_dllrq_1, open
while the launching clock is low) holds the last bit for half a cycle, and
each lane's scan input is reached through an AND with scan_en, so that it
reads 0 outside shift, as the RTL ties it.

The clock gates' test enable is scan_en. While scan_en is 1 the SRAMs' memory
enables are held off, so a shift writes no SRAM. The wrappers tie every BIST
input inactive and tie A_DLY and B_DLY to 1.

Resets
------

The effects of each reset and their minimum length are given in the
Covellite-GRD interface specification, Resets. The length follows from the
synchronizers. rst_n enters clk through a two-stage synchronizer, and a second
two-stage synchronizer of rst_n gives the core reset as seen in pclk. presetn
enters pclk the same way. The pin can change anywhere in a cycle, so a domain
has applied a reset within one cycle of phase, two synchronizer stages and one
cycle of synchronous reset:

::

   1 + 2 + 1 = 4 cycles of the domain's clock
   pclk:  4 x 20 ns  = 80 ns
   clk:   4 x 8.70 ns = 34.8 ns

The pclk side must also see a core reset before the clk side leaves it, so
that a request raised before the core reset is withdrawn. The clk side leaves
reset no sooner than two clk edges after rst_n rises, and the pclk side has
applied the core reset within four pclk cycles of rst_n falling. A length of
4 pclk cycles (80 ns) covers both domains and that order, and it is longer than
9 clk cycles (78.3 ns).

The clk side takes a request only after it has seen the request low once since
its reset ended. This is how a request raised before the reset is ignored.

Configuration
-------------

The active configuration and CTRL.RUN live in clk, in the clk side of
grd_cfg_cdc, which is their only owner. An APB read of a configuration
register returns the clk value through the status path. Every access crosses
into clk through the configuration handshake, and the write rules are given in
the Covellite-GRD interface specification, Registers.

RUN resets to 0, and smp_ready is low while RUN is 0. The kernel tables
(256 words) and WINDOW, KSCALE and PSHIFT are therefore loaded with RUN at 0,
and the engine starts when RUN is set. They are taken whenever RUN is 0,
also while the lanes clear their memories after a core reset, since neither
the clear nor the tables use the other's port. Clearing RUN is taken only
when the engine is idle. When a request arrives, the clk side forces
smp_ready low in the next cycle and makes the idle test one cycle later, so
that a sample taken at the edge of the request is seen. smp_ready stays low
until the access has reached all four lanes. A kernel write is sent to all four tables.

The configuration reaches the lanes on the sample broadcast, which is idle
while RUN is 0. For every write taken to WINDOW, KSCALE, PSHIFT or KERNEL, the
clk side sends one word through the dispatcher's 96-bit output register,
{kernel write, strobes, kernel word, entry, PSHIFT, KSCALE, SIZE6} in bits 66
to 0, marked by config_valid. Each pair station keeps the configuration in
registers of its own, reset to the active configuration's reset values on a
core reset, and drives its two lanes' cfg_* and kw_* ports from them. kw_valid
is one pulse a kernel write. A word reaches the lanes' boundary registers four
cycles after the write is decided, and the access is acknowledged eight cycles
after that decision, so every write taken is in all four lanes when its access
ends (assertion config_settled). A CTRL write, a read and a refused access
send no word and are acknowledged two cycles after the decision. No sample
meets a configuration word (assertion config_apart).
Since table writes happen only with RUN at 0 and the lanes are then idle, the
single port of the kernel table never sees a read and a write in the same
cycle. A lane takes WINDOW, KSCALE and PSHIFT at the first sample of a tile.

A typical sequence is:

1. After a core reset, write KERNEL, WINDOW, KSCALE and PSHIFT. Table writes
   are taken while the lanes clear their tile memory.
2. Set CTRL.RUN. smp_ready rises once every lane is clear.
3. To change the configuration, stop the hub, wait for STATUS.IDLE, clear
   RUN, write, and set RUN again.

Floorplan
---------

The memory hub abuts the north edge, and every wide interface sits there.
APB, clocks, resets and scan are on the west edge. From release 4.0 the
spine runs the die's height and holds all of the top's logic; releases 1 to
3.1 had a north strip across the die for the north end's units (Towards the
die area goal):

::

       north edge:             grd_data  grd_tile  grd_valid  grd_ready | smp_data  smp_valid  smp_ready
      +-----------------------------------------+---------------+---------------------------------------+
      |  band: the west pins' wires, no cells   | spine north   |  band: plain                          |
      +-----------------------------------------+ end: skid,    +---------------------------------------+
      |  u_lane0  R0                            | dispatcher,   |  u_lane1  MY                          |
      |  pins on its east edge                  | APB, CDC,     |  pins on its west edge                |
      |                                         | drain arbiter,|                                       |
      |                                         | output buffer,|                                       |
      |                                         | north station |                                       |
      +-----------------------------------------+               +---------------------------------------+  <- plain channel, one row
      |  u_lane2  R0                            |  south        |  u_lane3  MY                          |
      |  pins on its east edge                  |  station      |  pins on its west edge                |
      |                                         |  FIFO 2,3     |                                       |
      +-----------------------------------------+---------------+---------------------------------------+
       west edge, beside the band:  APB, clk, pclk, rst_n, presetn, scan

No top route passes over a lane, through the channel or between a lane and
the die's edges away from the spine. The southern lanes' traffic therefore
runs in the spine, which is a logic region holding the pair stations and the
staging FIFOs. The channel between the northern and southern lanes is a
plain channel and holds no logic.

North pins
~~~~~~~~~~

The north pins follow the hub's order from west to east, with bit 0 westmost in
every bus:

====  ==================  ===========
Rank  Port                Direction
====  ==================  ===========
1     grd_data[127:0]     out
2     grd_tile[15:0]      out
3     grd_valid           out
4     grd_ready           in
5     smp_data[95:0]      in
6     smp_valid           in
7     smp_ready           out
====  ==================  ===========

Lane floorplan
~~~~~~~~~~~~~~

::

   +------------------------------+------------------------------+
   |  bank 0 real   R0            |  bank 0 imaginary   R0       |
   +------------------------------+------------------------------+
   |  capture registers beside the SRAM pins                     |
   |                                                             |
   |  logic band: weight, spread, hazard and drain logic         |
   |  kernel table (1P 256x32)                                   |  <- lane pins, spine side
   |                                                             |
   |  capture registers beside the SRAM pins                     |
   +------------------------------+------------------------------+
   |  bank 1 real   MX            |  bank 1 imaginary   MX       |
   +------------------------------+------------------------------+

The four 2P SRAMs sit in two rows with their pin edges facing a central logic
band, which holds the kernel table. The macro's pins are on its south edge, so
the upper row is placed R0 and the lower row MX. The DOUT capture registers are
placed beside the SRAM pins. The lane's pins are on the edge that faces the
spine, at the height of the band. The drawing shows u_lane0. The east lanes are
placed MY, so one LEF serves all four.

Sizes
~~~~~

Utilization counts standard cells and macros over the core area, as the flow
and the sign-off figure do. The lane is sized at 52%:

::

   SRAM   4 x 685.49 x 219.77 + 416.64 x 118.78  =   652,089 um2
   cells  16,000 cells, about 19.4 um2 each       =   310,000 um2 (estimate)
   core   (652,089 + 310,000) / 0.52              = 1,850,171 um2

Two 2P macros side by side take 1,371 um, and with their halos the lane is
1,420 um wide. The core area then gives a height of 1,303 um, and the first
estimate of the lane is 1,420 x 1,320 um, which is 962,089 / 1,874,400 = 51.3%.
It stays an estimate until the first synthesis gives the lane's cell area.

The spine's width is the larger of two figures. The first is the signal count
at its busiest cut, just south of the north strip:

=============  ===========================================================  ==========
Group          Signals                                                      Count
=============  ===========================================================  ==========
broadcast      smp_data, one smp_valid per lane                             100
drain          drn_valid, drn_beat, drn_data                                138
configuration  cfg_size6, cfg_kscale, cfg_pshift, kw_valid, kw_addr,        67
               kw_data, kw_strb
control        smp_ready, drn_req, drn_grant, drn_credit, tile_done and     about 26
               clearing of every lane, reset, scan enable
total                                                                       about 331
=============  ===========================================================  ==========

The vertical layers of the top are Metal2, Metal4 and TopMetal1. The flow's
routing tracks are 0.42 um apart on Metal2 and Metal4 and 2.28 um apart on
TopMetal1:

::

   tracks per um   1 / 0.42 + 1 / 0.42 + 1 / 2.28 = 2.381 + 2.381 + 0.439 = 5.20
   power straps    two VDD and VSS pairs on TopMetal1, about 3 tracks each = 12 tracks
   at 70%          (331 + 12) / 0.7 = 490 tracks
   minimum width   490 / 5.20 = 94 um

The second is the spine's logic at the top's utilization of 56%. The four
staging FIFOs at a depth of 4 are 1,536 scan flip-flops with their read
selects, and the two pair stations about 500 flip-flops with their merge
selects, about 150,000 um2 of cells in all (estimate). At 56% they need
268,000 um2, which over the spine's height of 1,320 + 40 + 1,320 = 2,680 um is a
width of 100 um. The spine is therefore planned at about 100 um (estimate), set
by its logic, with the cut close behind.

The north strip holds the rest of the top's logic. Its largest item was
planned as the output buffer of 16 x 144 = 2,304 scan flip-flops, about
146,000 um2 with its read select (11 x 129 = 1,419 as built, Output buffer
depth). With the grid output register, the skid buffer, the
dispatcher, the arbiter and the APB and configuration logic, the strip holds
about 255,000 um2 of cells (estimate). At 56% over the core width of
2 x 1,420 + 100 = 2,940 um, that is a strip of about 150 um (estimate).

With a margin of about 30 um on each side for the core rings, the die is near
3.0 x 2.9 mm (estimate). The outline is fixed at RTL freeze from the
synthesized areas.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

flow/outline.py derives both outlines from the synthesized netlists, with
every flip-flop counted at its scan cell's area and the synthesis buffers
left out. The figures below are those of lane-final-4 and top-place-6.

The lane: 407,734 um2 of cells and 652,089 um2 of SRAMs at 52% need a core of
2,038,121 um2. The SRAM rows with their 40 um halos set the width, and the
height follows, rounded up to whole rows (2,043,051 um2). From release 4.0
the tie cells are counted shared, one for every 8 tied pins, as the flow
places them; with one a pin the cells counted 430,036 um2 and the lane was
1,485.54 um high (2.111 mm2) up to release 3.1:

=========================  ==============================================
Figure                     Lane
=========================  ==============================================
die                        1,420.80 x 1,455.30 um (2.068 mm2)
core                       1,411.20 x 1,447.74 um (2.043 mm2)
utilization                51.9% at the floorplan, 55.3% routed (release-4.0)
=========================  ==============================================

The top: four lanes in two rows with a plain channel of 18.90 um between
them, the north strip of 102.06 um, and the spine between the west and east
lanes. The spine is the larger of two widths. Global routing keeps 35% of
Metal2's tracks and 90% of Metal4's and 85% of TopMetal1's, and the signals
through the busiest cut may take 60% of those (0.375 of every vertical
track), the rest being left to the spine's own cells. The top's own cells
(365,547 um2 at synthesis, scan cells counted) at 56% over the strip and
spine would need a spine of only 117.3 um, which gives the die of 9.28 mm2
that the specification's utilization asks for. The spine is set by its cut
instead.

flow/cut_count.py counts the nets that cross horizontal cuts of the placed
spine, each classed by the registers, ports and lane pins that it reaches
through logic. On the outline of top-place-6 (spine 340.8 um, output buffer
placed freely) the cuts read:

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
below the north strip   99         27     70             15       212    423
north lanes, middle     51         94     82             15       172    414
channel                 6          140    72             15       96     329
south lanes, middle     0          142    8              11       0      161
======================  =========  =====  =============  =======  =====  =====

The structural cut (broadcast, drain chain, configuration, control) is about
325 signals. Most of the local nets at the strip are the output buffer's
read selects: its entries had spilled from the strip into the spine. The
output buffer and the grid output register are therefore fenced in the
strip. Four outlines were judged at global route (top-outline-1 to
top-outline-4 in runs/):

=================  ===========  ==============  =====================  ===========
Spine (um)         Die (mm2)    Output buffer   Result                 Run
=================  ===========  ==============  =====================  ===========
117.6              9.280        free            legalization failed    top-outline-1
230.9              9.633        fenced          overflow 12,939        top-outline-2
255.8              9.710        fenced          overflow 436           top-outline-4
284.2              9.799        fenced          no overflow            top-outline-3
=================  ===========  ==============  =====================  ===========

The spine is kept at 284.16 um, sized for 400 signals. The die area goal of
9.28 mm2 is not met: the 408 to 416 signals at the busiest cuts, against
about 2.9 kept vertical tracks a um that the spine's own stations and FIFOs
share, need about 280 um. A smaller cut needs a change of the architecture.
Carrying the configuration words on the idle broadcast wires would remove
about 70 signals of the cut. The structural cut of broadcast, drain chain and
control alone (about 255 signals) would still need about 181 um at the kept
spine's 400 signals in 284.16 um, a die of about 9.48 mm2 against the 117.3 um
and 9.28 mm2 of the goal. That change alone cannot meet the goal. It is now
built with a smaller output buffer, and the outlines tried with both are in
Towards the die area goal.

The drain chain's tile-end marker (Drain) adds one signal to every cut that
the chain crosses, from the south station to the north station and from there
to the output buffer in the strip.

The outline of release 3.1 and that of release 4.0, which has no strip
(Towards the die area goal):

=========================  ==================================  ==========================================
Figure                     Top, release 3.1                    Top, release 4.0
=========================  ==================================  ==========================================
die                        3,145.92 x 3,114.72 um (9.799 mm2)  3,132.48 x 2,959.74 um (9.271 mm2)
core                       3,125.76 x 3,092.04 um              3,112.32 x 2,944.62 um
spine                      284.16 x 2,989.98 um                270.72 x 2,944.62 um
north strip                3,125.76 x 102.06 um                none; a plain band of 30.24 um over each
                                                               north lane
channel                    18.90 um between the lanes          3.78 um between the lanes
south margin               11.34 um                            3.78 um
logic utilization          31.3% of the strip and spine at     34.8% of the spine at the floorplan
                           the floorplan
=========================  ==================================  ==========================================

A spine sized at 70% of every vertical track (138.7 um, top-place-2) left
global routing without an end (top-grt-1), which is why the cut is counted
against the tracks that the router keeps.

Size as placed
~~~~~~~~~~~~~~

flow/cell_kinds.py counts the cells of a routed level by kind (``make
cell-reports``). The figures are those of release 4.3's lane and base top
(the RTL as released in 4.0), each after its ECO stage (release-4.3). The
estimates were 16,000 cells for the lane and 14,000 for the top.

========================  ======  ===========  ======  ===========
Kind                      Lane    Area (um2)   Top     Area (um2)
========================  ======  ===========  ======  ===========
logic                     22,263  222,572      4,197   43,482
flip-flops and latches    2,535   161,001      3,598   228,678
clock gates               40      1,234        36      1,110
tie cells                 711     5,160        651     4,725
hold buffers              997     16,281       1,166   19,040
repeaters                 6,150   39,859       2,997   26,162
clock tree                942     31,777       1,250   49,891
lockup latches            0       0            4       116
antenna diodes            605     3,293        1,538   8,372
total without fill        34,243  481,177      15,437  381,576
========================  ======  ===========  ======  ===========

The top's cells fell from 19,632 (466,890 um2) in release-2 to 13,563
(365,551 um2) in release-3, mostly by the smaller output buffer, and its
diodes from 1,797 to 163 once the antenna repair worked from the lane
abstract's antenna areas. Release-3.1 had 14,081 (371,061 um2): 35 more
flip-flops for the tile-end marker, and more logic and repeaters from the
marker and from the repair to the lane pin budgets and the 1.2 ns slew
limit. Release-4.0 has 14,224 (375,300 um2) on the strip-less floorplan,
with 164 more antenna diodes and 111 more hold buffers than release-3.1; a
split of the causes was not measured.
The ECO'd top of release 4.1 (release-4.1) had 14,316 cells (376,708 um2):
against release 4.0's top, 10 more flip-flops, 30 more logic cells, 37 more
repeaters (the two leaf buffers of the new flip-flops among them, since
their names are the ECO's), 2 more hold buffers and 13 more antenna diodes.
Release 4.2 puts a diode beside each input pin of the lanes and the SRAMs
and beside each gate that they drive, and after detailed routing one beside
each gate within 10% of an antenna ratio. The lane's diodes rose from 59 to
647 (584 at the SRAMs' pins, 8 by the margin) with every other kind
unchanged, and the base top's from 303 to 1,548 (1,260 at the lanes' pins,
23 by the margin). The base top also has 207 more hold buffers, 57 more
repeaters, 15 more tie cells and 10 more clock tree cells than release
4.0's top, on a clock tree and repairs that came out otherwise; its ECO'd
top has 15,857 cells (388,153 um2). Release 4.3 puts one diode beside the inputs of
one block on one net, and places no cell by optimize_mirroring: the lane's
diodes fall to 605 (519 at the SRAMs' inputs, 7 by the margin) with 5 fewer
hold buffers, and the base top's to 1,538 (1,260 at the lanes' pins, 21 by
the margin), with 236 fewer hold buffers, 64 fewer repeaters and 10 fewer
clock tree cells than release 4.2's, on another clock tree; its ECO'd top
has 15,531 cells (382,985 um2).

Every flip-flop of the kit has a reset pin, and a flip-flop without a reset
ties it high. The flow gave each tied pin a tie cell of its own (3,606 at
the top, 3,513 in the lane). From release 4.0 tied pins within 30 um share a
cell at both levels, up to the kit's fanout of 8, which leaves 711 in the
lane (from 3,513, 25,496 um2 in release-3.1) and 637 at the top. The top's
hold buffers follow from its hold
margin of 0.15 ns (flow/settings.mk), and its clock tree is deep because its
registers are balanced against the lanes' insertion delay (about 2 ns at
slow). The lane holds more than twice its estimate: its multipliers are
split into half products to meet the period at the slow corner.

Towards the die area goal
~~~~~~~~~~~~~~~~~~~~~~~~~

The die area goal is 9,280,000 um2. With the north strip of 102.06 um and
the channel of 18.90 um it leaves a spine of 117.6 um, and the strip and
spine then give the top's logic 652,800 um2. The top's cells as placed in
release-2 take 466,890 um2, 71.5% of that region, and the busiest cuts of
top-outline-3 carry 408 to 416 signals, where a 117.6 um spine keeps about
340 vertical tracks at the 2.9 a um that global routing keeps. The outlines
tried so far bound what can work. A cut routed at about half of the kept
tracks (416 of about 824, top-outline-3) and overflowed at 59% (436 of about
742, top-outline-4), and the strip and spine failed legalization at 71.5%
(top-outline-1). The outline therefore needs less placed area at the top
and a smaller cut, or a floorplan in which the cut meets more tracks. Three
directions are estimated below from the cells of release-2 and the cuts of
top-outline-3. Every figure in this section is an estimate until a run
gives it.

Placed area (A). The largest items of the top can shrink without cutting a
function:

========================  ===========  =============  =================================================
Item                      release-2    Estimate       Change
========================  ===========  =============  =================================================
output buffer             146,000      about 89,000   depth from the credit loop as built (11 registers,
                                                      so 12 entries), and 128 bits an entry: the tag and
                                                      beat number are held once at the grid output
                                                      register, since beats arrive in order
clock tree                60,726       about 45,000   compact entry branches (below)
antenna diodes            9,781        about 2,000    repair against the lane abstract's antenna areas
hold buffers              29,433       29,433         kept
all cells                 466,890      about 387,000
========================  ===========  =============  =================================================

The hold buffers serve the shift paths more than the functional ones. Of
release-2's 1,803 at the top, 1,191 (19,439 um2) delay a scan chain's step
into the next register's SCD, where the chain passes between branches of the
tree whose arrivals differ, 140 delay a register's D input, and 402 sit
ahead of sg13g2_buf_1 cells, the input ports' buffers among them. Each level
keeps its own margin of 0.15 ns (flow/settings.mk), so none of this is
given to the other level.

The top's clock insertion comes from the lanes. At the slow corner the clock
reaches the lanes' pins 3.15 to 3.38 ns after the clk pin (release-2, final
layout with its extraction), through 21 or 22 buffers from the west edge at
the strip down the spine, and each lane's own tree adds 1.55 to 2.03 ns to
its registers (the lane view's clock tree paths). The tree builder balances
the top's registers against the lanes' registers, so they see 5.11 to
7.24 ns (median 5.68 ns, 4,276 registers), the latest being the request
synchronizer of the configuration handshake. That delay costs little area: it sits once on the register tree's trunk, as
136 delay buffers (CTS-0037, about 3,200 um2). The tree's size comes from its
gated branches instead. Each of the 16 output buffer entries, whose 144
registers spread along the 3 mm strip, took 45 buffers (CTS-0018), where a
branch of 144 sinks at a fanout of 8 needs about 21. Twelve entries placed
close together need about 25 each.

The cut (B). The configuration (67 signals) crosses every cut from the strip
to the south station. It can ride on the sample broadcast while RUN is 0,
since no sample is sent then, and each pair station keeps its own copy for
its two lanes, so that the lane's ports do not change. That costs two copies
of 67 registers (about 8,500 um2) and one new signal, and adds two register
stages to a configuration or kernel write. Fencing each pair station with its
two FIFOs beside its lanes' pins, and the north end's units in the strip,
keeps their local nets (137 to 183 at top-outline-3) from crossing the cuts,
to about 30. The cut is then the broadcast (99), the drain chain (141 at
most), control (18) and the configuration's marker, about 260, or about 290
with local nets.

The floorplan (C). Without the north strip, the spine can be 199.2 um wide
at 9.28 mm2, with the channel at 11.34 um and a plain band of 26.46 um over
the north lanes that carries the west pins' wires to the spine. It keeps
about 578 tracks, so a cut of 290 would take half of them. The spine must
then hold every top cell, and the north end's units and the north station,
about 70% of them, sit in its north half (199.2 x 1,523 um), which is 89%
full with direction A and over full without it. The south half holds
about 30%. Carrying the south lanes' broadcast and drain through the north
lanes as buffered feed-through ports would take about 240 signals out of the
spine's north half, but it changes the lane and needs its sign-off again,
so it is left out of this release.

==========================  ==========  ==============  ===========  ===========  ======  ============
Combination                 Spine (um)  Logic region    Top cells    Utilization  Cut     Cut share of
                                        (um2)           (um2)                              kept tracks
==========================  ==========  ==============  ===========  ===========  ======  ============
release-2, strip            117.6       652,800         466,890      71.5%        412     121%
A and B, strip              117.6       652,800         395,500      60.6%        290     85%
C alone                     199.2       599,400         466,890      over 100%    360     62%
                                                                     north half
A, B and C                  199.2       599,400         395,500      89% north    290     50%
                                                                     half
A and B, strip, spine for   200         about 900,000   395,500      44%          290     50%
its cut (die 9.54 mm2)
==========================  ==========  ==============  ===========  ===========  ======  ============

No combination meets both bounds on the 9.28 mm2 outline. A and B on the
strip floorplan leave a cut of about 85% of the kept tracks, and the strip-
less floorplan crowds its north half. A and B were built (the RTL's output
buffer and configuration path as described in Drain and Configuration), and
each direction was judged at global route on the 9.28 mm2 outline:

==============  ============================  ===========  ===================================
Run             Directions, outline           Die (um2)    Result
==============  ============================  ===========  ===================================
top-outline-1   spine series, strip, 117.6    9,279,835    legalization failed
to -4           to 284.2 um
top-outline-5   C, release RTL                9,279,399    placement diverged, legalization
                                                           failed after the tree
top-outline-6   A, B and C                    9,279,399    85,550 overflow
top-outline-7   A and B, strip, 117.6 um      9,279,872    164,736 overflow
top-outline-8   A and B, strip, 200 to        9,537,023    zero overflow from 230.4 um, but
                240 um                        to           the stage's repair stopped and hold
                                              9,661,114    read -3.6 to -4.5 ns before repair
top-outline-9   A and B, strip, 284.16 um     9,798,660    no overflow, setup +0.324 ns, hold
                                                           +0.136 ns
==============  ============================  ===========  ===================================

The placed area and the cut behaved as estimated. With A and B the top's
cells after the tree fell from 466,890 to about 371,500 um2 and the
configuration left the cut (top-outline-9), but a 117.6 um spine still met a
cut of about 530 signals (top-outline-7), and the strip-less spine held 86%
of its north half in cells (top-outline-6). The outline is kept at 9.80 mm2,
the smallest that routed and met timing at global route, and the die area
goal stays open.

Release 4.0 takes two changes that the outlines above did not make: a
smaller lane, and the strip-less floorplan with a spine wide enough for its
cut. The estimate below was worked out from release-3.1's figures and the
lane's new outline, and its outline at 257.28 um was that of the top's
first run (top-outline-10). It was written down here after that run had
overflowed at global route, and uses none of its figures:

- The lane's tie cells are shared as at the top (up to 8 pins within 30 um,
  flow/share_ties.py). flow/outline.py now counts one tie cell for every 8
  tied pins, the least that the flow can place: 440 cells for the lane's
  3,513 tied pins, where it counted 3,513. The cell area that sets the
  outline falls from 430,036 to 407,734 um2, and the core height by the
  same rule ((cells + SRAMs) / 0.52 / 1,411.20 um, rounded up to rows)
  from 1,477.98 to 1,447.74 um. The lane's die becomes 1,420.80 x
  1,455.30 um, 2,067,690 um2 (2,110,655 in release-3.1). The flow places
  more tie cells than that count, since sharing keeps to nearby pins (711
  in the lane's first run with sharing), about 2,000 um2 more than counted,
  less than a row.
- With that lane, the release's strip floorplan (spine 284.16 um) has a
  die of 3,145.92 x 3,054.24 um, 9,608,395 um2.
- The strip-less floorplan's die height is two lanes, the channel of
  11.34 um, the band of 30.24 um over the north lanes and two margins of
  11.34 um: 2,974.86 um. The band is not cut to 26.46 um: its 98 west
  pins, one 0.42 um track each on Metal3 and Metal5 in turn, need 41.16 um
  between the lanes' top and the die's edge, which the band and margin
  give (41.58 um) and 26.46 um would not (37.80 um). At 9.28 mm2 the spine
  is then 257.28 um, a die of 3,119.04 x 2,974.86 um (9,278,707 um2), where
  top-outline-6 had 195.36 um.
- The spine's north half (257.28 x 1,485.54 um, 382,200 um2) would hold
  about 70% of the top's 371,061 um2 of cells (release-3.1) at about 68%,
  where top-outline-6 held 86%.
- The busiest cut of the strip-less top-outline-6 was 445 signals. The
  spine keeps about 2.87 vertical tracks a um, 738 at 257.28 um, so the
  cut would take about 60% of them, where top-outline-4 overflowed at 59%
  and top-outline-3 routed at half. The cut is the risk of the 9.28 mm2
  outline, and a spine of about 300 um would bring it to half.
- A strip-less die is (2,861.76 + spine) x 2,974.86 um: 9,358,700 um2 at
  the release's 284.16 um spine and 9,405,000 at 300 um. Any strip-less
  spine up to 368 um is smaller than the strip floorplan with the new lane.
- No further cut of the lane's synthesized cells was estimated: the lane's
  cells by kind (Size as placed) leave the multipliers' half products and
  the repeaters, which serve the slow corner's period, and an RTL change
  for area would need the bench and equivalence again.

The outline chosen from the estimate is the strip-less one at 257.28 um,
judged at global route first, then wider spines in steps toward 284.16 um
if it does not close there.

==============  =====================================  ===========  ====================================
Run             Outline                                Die (um2)    Result at global route
==============  =====================================  ===========  ====================================
top-outline-10  spine 257.28 um, density 0.80          9,278,707    188 overflow, in the spine's top
                                                                    120 um under the north pins
top-outline-11  spine 257.28 um, density 0.65          9,278,707    0 overflow, but hold -5.14 ns and
                                                                    setup -14.9 ns before repair: nets
                                                                    routed round the lanes
top-outline-13  as -11, rings round the lanes closed   9,278,707    122 overflow, vertical, above the
                                                                    channel
top-outline-14  spine 284.16 um                        9,358,672    0 overflow, +0.318 / +0.147 ns
top-outline-15  spine 270.72 um                        9,318,690    0 overflow, +0.125 / +0.133 ns
top-outline-16  spine 264.00 um, channel one row       9,275,068    100 overflow
top-outline-17  spine 270.72 um, channel and south     9,271,326    0 overflow, +0.118 / +0.105 ns
                margin one row each
==============  =====================================  ===========  ====================================

Two findings moved the outline. First, the channels and the die's margins
beside the lanes were open to routing and formed rings round the lanes with
the spine and the band or strip; global routing's overflow removal sent
nets round them when the spine was full, and their delays were the -3.6 to
-4.5 ns of hold that top-outline-8 met below a 284 um spine
(top-grt-5). The floorplan now closes them. Second, the estimate's cut held:
the busiest cut after placement was 464 signals at the north lanes' middle
(top-outline-17), about 60% of the tracks that global routing keeps, and
the spine needed between 264.00 and 270.72 um for it, where 9.28 mm2 left
257.28 um. The channel, closed to routing and holding nothing, and the south
margin, which has no pins, were cut to one row each, which brings a 270.72 um
spine within the goal: die 3,132.48 x 2,959.74 um, 9,271,326 um2. The
floorplan check's rule for the spine (the cut at 37.5% of all vertical
tracks, which sized the strip floorplan's spine) is not met by this spine,
484 signals against 382 tracks, and stands open in the project's list of
open items; the spine routes.

Routing layers
~~~~~~~~~~~~~~

========  ======================================  ============================================
Level     Signals                                 Power
========  ======================================  ============================================
grd_lane  Metal1 to Metal5                        Metal5 straps across the SRAMs' Metal4
                                                  supply pins, TopMetal1 straps as the lane's
                                                  supply pins
grd_top   Metal1 to Metal5, TopMetal1 outside     TopMetal2 straps over the whole die,
          the lanes                               dropping onto the lanes' TopMetal1 pins
========  ======================================  ============================================

Power
-----

Static IR drop stays within 3% per rail at full load. The lane's grid hangs
from the top's, so their drops add, and the limit is split as 2.0% inside the
lane and 1.0% in the top. The current density in every strap, ring and via
stays within the technology's DC electromigration limits. TopMetal2 lines wider
than 5 um that run side by side for more than 50 um, straps and rings
included, are kept 5 um apart.

As built, the top's TopMetal2 straps are 6 um wide, a VDD and a VSS strap
6 um apart in each 75.6 um pitch, and the block is fed at both ends of every
strap, on the west and east edges of the core, where a chip's ring or grid
meets them. Those ends are the feed points of the sign-off's drop analysis.
The plain channels between the north and south lanes carry no TopMetal2.

Flow and sign-off drop
~~~~~~~~~~~~~~~~~~~~~~

The final stage reports a static drop of its own. For release-2 it reads
17.87 mV (1.489%) on VDD and 10.03 mV (0.836%) on VSS, where sign-off reads
5.09 mV (0.42%) and 4.51 mV (0.38%) on the same database. Much is common to
both analyses. OpenROAD's grid solver runs on the same straps, rails and vias,
at the typical corner and 1.20 V, fed at the same 82 points a rail (the 6 um
squares at both ends of every TopMetal2 strap). Each lane's power is set on
its instance and reaches the grid through the lane's TopMetal1 pins, at
54.40 mW from the lane's final stage in the flow and 54.92 mW from the lane's
sign-off. The lanes' pins are 3.5 to 4.3 mV down in both.

Two inputs differ. The first is the power of the top's cells. The flow
toggles every input and register at an activity of 0.1 and finds 64.8 mW
(clock 38.0, sequential 23.1, combinational 3.8), while sign-off runs the
workload and finds 16.9 mW (clock 7.8, sequential 6.0, combinational 3.0).
The totals of 282.4 and 236.5 mW are only 19% apart, but the top's cells,
on the Metal1 rails where both worst nodes are, draw 48.5 mW more in the flow
while the lanes draw 2.1 mW less. The drain arbiter accounts for 29 mW of
the excess, its gated entry clock trees drawing 19.3 mW in the flow against
0.66 mW on the workload. The second input is the layer
resistance. Sign-off sets the kit's sheet and via resistances. The flow's
solver uses the values stored in the database, which the set_layer_rc calls
of every stage from global placement on have replaced with the platform's
per-micron wire resistance times each layer's minimum width. The database
holds Metal1 at 1.37 ohm/sq against the kit's 0.135, Metal2 to Metal5 at
0.51, 0.31, 0.13 and 0.14 against 0.103, and every via at a tenth of the kit's
value (2.0 against 20 ohm for Via1 to Via4). TopMetal1 and TopMetal2 agree.

Solving the release-2 grid again with one input exchanged at a time separates
the two. The worst drop of each rail is:

===================  ===============  ===============  ===============
Power of the top     Resistances      VDD              VSS
===================  ===============  ===============  ===============
workload             kit              5.09 mV, 0.42%   4.51 mV, 0.38%
workload             database         7.90 mV, 0.66%   4.97 mV, 0.41%
activity 0.1         kit              10.50 mV, 0.88%  10.09 mV, 0.84%
activity 0.1         database         18.00 mV, 1.50%  10.10 mV, 0.84%
===================  ===============  ===============  ===============

The last row is the flow's analysis. It lands on the flow's worst node, a
clock buffer of the drain arbiter's entry 14 at (1453.88, 1677.87), and lies
0.13 mV above the flow's report because the activity, computed again, gives
0.55 mW more. On VDD the two causes compound: the activity alone doubles the
drop, the database's resistances alone raise it by half, and both together
raise it 3.5 times. On VSS the activity accounts for nearly all of it. The
sign-off figure, with the kit's resistances and the simulated workload, is
the one held to the top's 1.0% share of the limit.

Budgets
-------

Every lane port is registered at the lane boundary. One lane constraint set
holds for all four placements. It takes the worst placement's wire and
station delay and gives the lane about 40% of the period on each side of its
ports (3.48 ns of 8.70 ns), and the top the other 60%. The top times the lanes
from their Liberty. The lane's scan ports keep 40% as well, because the top's
scan ports take half the period outside the block. A lane's last scan
register drives its chain's port on the west edge through up to 4 mm of the
top's wire, which then has a tenth of the period.

===============================================  ======================================
Path                                             Budget
===============================================  ======================================
sample and grid stream ports                     3.5 ns input and output delay
APB ports                                        10 ns input and output delay
scan ports in scan_shift                         50% of 40 ns
block input register to lane input register      4 cycles (limit 5)
grid word read-modify-write                      3 cycles (limit 5)
forward select and add                           1 cycle
===============================================  ======================================

grd_ready is the one input that is not registered first. After its input
delay and the setup uncertainty, 8.70 - 3.5 - 0.26 = 4.94 ns remain for the
output buffer's read pointer and the load enable of the grid output register.

The top times the lanes through their views against the whole period, so a
path that starts or ends inside a lane meets timing even where the top's side
takes more than its 60%. The top's flow therefore holds its own side as an
implementation constraint (constraints/grd_top_budgets.sdc, read by the flow
alone). Every functional output of a lane is given an input delay at its
budget, which is the lane's mean register clock arrival (written with the
lane's views, 1.774 ns from its clock pin at the slow corner in release-4.0)
plus 40% of the period less the 0.26 ns uncertainty that the lane's own
sign-off already charged. Every functional input of a lane gets an output
delay that makes it due within 60% of the period of that mean. Both are set
against the lane's clock pin, so they follow the tree. The lane's own arcs
stay in force beside them, and the later arrival counts, so repair at every
stage works to the budget. In release 3.0 nothing held the top to it, and
u_lane1's drn_valid reached the north station's merge selects through an
inverter and a nand2 on 0.149 pF, which kept 0.662 ns in the flat design
against 1.840 ns for the lane alone. In release-4.0 u_lane1's functional
outputs keep 3.791 ns flat against 1.802 ns alone, and the worst of the four
lanes 3.750 ns (4.392 and 3.964 ns in release-3.1).

Two parts of the budget are not held this way. The hold side is left to the
lanes' own arcs, because OpenSTA's port delays are not given per corner and
the flow loads the slow and fast corners together, so a hold budget from the
fast corner's mean would read a nanosecond short at the slow corner. The
scan pins are left out too, because a lockup latch that launches on the
falling edge feeds each lane's scan input by design, and the chain ends take
the top's scan port budget. The flat comparison below covers both.

The kit's Liberty allows 2.51 ns of slew, which repair at global route, with
its 40% margin, left at 1.50 ns, so a long select line kept 1.38 ns in release
3.0. The top's flow now sets a limit of 1.2 ns on its data nets, which repair
at global route works to with the same margin and the ECO with 20%. The
worst slew on the top's data nets of the release-4.0 layout is 1.067 ns, at
u_north_station.g_stage[0].u_fifo.push_data[31]_reg/D at the slow corner in
func (``make check-flat-timing``; 0.965 ns in release-3.1).

A flat timing run of both levels with extracted parasitics confirms these
budgets, and compares each lane's boundary in the flat design with the lane
alone at its budgets (`make check-pins-budgets-flat`).

STAGE_DEPTH
-----------

STAGE_DEPTH is the depth of each staging FIFO and the block's sizing
parameter, accepted from 2 to 6. The credit loop needs at least 2, because a
depth of 2 covers its round trip of about five cycles against one sample per
lane every eight cycles under strict rotation. Every entry beyond that
tolerates a longer run of one tile's samples. Each
step adds 384 scan flip-flops, about 16 um of spine width (estimate). The
cells are counted at the first synthesis and at the first placement, and the
depth is set to bring the top's cells as placed nearest 14,000, which is an
as-placed estimate. The throughput workload is then run at that depth.

The first placement at depth 4 (run top-place-1) gave 21,962 top cells, of
which about 5,100 are tie cells on the reset pins of flip-flops with
synchronous resets. Every step of depth moves the count by about 800 cells
(384 flip-flops and their ties), so no depth in the range reaches 14,000, and
depth 2 comes nearest. The workload gives 438 samples per kcycle in the steady
state at both depth 4 and depth 2.

===========  =======  ===============================================
Parameter    Range    Value
===========  =======  ===============================================
STAGE_DEPTH  2 to 6   2, set from the first placement (top-place-1)
===========  =======  ===============================================

Verification
------------

The specification and a bit-exact Python model of its arithmetic come before
the RTL. The self-checking testbench is written from the specification by an
engineer other than the RTL's author. It drives the sample stream as the hub
does and checks every drained tile against the model. Its runs are selected by
plusarg:

======================  ===============================================================
Run                     Content
======================  ===============================================================
``+test=workload``      4x4, 512-sample tiles, at least eight tiles per lane in strict
                        rotation, grd_ready high; prints ``FIGURE samples_per_kcycle``
                        and gives the activity for power
``+test=size6``         6x6 windows, clipping at the tile edges, saturation, KSCALE
                        boundaries
``+test=hazard``        updates to one word at distances one and two, sample pairs
                        across tiles and masked taps, tag reuse
``+test=backpressure``  random grd_ready and smp_valid, bursts of one tile, a fifth
                        tile offered early
``+test=apb``           write rules, a sample at the edge of a write, readback
``+test=reset_core``    rst_n alone mid-tile and mid-drain at its minimum length, APB
                        around it, the first access after it
``+test=reset_apb``     presetn in each phase of a table write
``+test=reset_both``    both resets in random order from a random start state
``+test=crosscheck``    vectors from the Python model, bit for bit
======================  ===============================================================

RTL assertions check that a lane with a queued sample makes an update pair in
every cycle, and that a sample reaches its lane's input register within 5
cycles of the block's input register. The RTL assertions hold in functional
operation only (scan_en at 0). Each finding of the Covellite-GRD design
review names the run that covers it.

The tile protocol and the lane's read-modify-write pipeline are model-checked in
Murphi before their RTL is written. ``tile_protocol`` models the hub, the
dispatcher, the lanes, the drain credits and a core reset. ``lane_pipeline``
models one bank cycle by cycle, with the hazard unit, masked slots, the drain
clear and reset. ``make model`` runs both outside CI.

RTL freeze
----------

RTL freeze is declared at the commit that carries this section: the RTL under
rtl/ is that of commit "Register the engine state beside the configuration
handshake", the last change that a report called for. From here on an RTL
change needs a reason from a report, a review finding or a failing test,
named in its commit message. The outline above is fixed with it.
