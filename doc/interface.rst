Covellite-GRD interface specification
======================================

Covellite-GRD grids non-Cartesian k-space samples onto 32x32 tiles with a
Kaiser-Bessel kernel in four identical lanes (``grd_lane``), and returns each
finished tile to the memory hub on the grid stream. This document gives what
is seen at the ports and registers of the block (``grd_top``) and of the lane
partition, with enough detail to verify the design from it. The floorplan,
clocking, sizes and budgets are in the plan (Covellite-GRD plan).

Clocks and resets
-----------------

=========  =========  ==========================================================
Port       Direction  Description
=========  =========  ==========================================================
clk        in         core clock, 115 MHz (8.70 ns), the hub's clock
rst_n      in         core reset, active low, asynchronous at the pin
pclk       in         APB clock, 50 MHz (20.0 ns), asynchronous to clk
presetn    in         APB reset, active low, asynchronous at the pin
=========  =========  ==========================================================

Each reset enters its own domain through a two-stage synchronizer. Every
other flip-flop has a synchronous reset. pclk may be stopped while no access
is in progress and neither reset is low. The two domains meet only in the
configuration handshake (see `Configuration handshake`_).

Sample stream
-------------

=================  =========  ==================================================
Port               Direction  Description
=================  =========  ==================================================
smp_data[95:0]     in         sample word
smp_valid          in         sample word is valid
smp_ready          out        the block takes the word at this edge if valid
=================  =========  ==================================================

A sample transfers at a rising edge of clk where both smp_valid and
smp_ready are 1. smp_ready is driven from a register and does not depend on
smp_valid in the same cycle. The hub may raise smp_valid at any time and must
hold smp_data stable while smp_valid is 1 and smp_ready is 0. The hub may
lower smp_valid before the word is taken.

=========  =================  =================================================
Bits       Field              Format
=========  =================  =================================================
21:0       data_re            signed two's complement
43:22      data_im            signed two's complement
59:44      density            unsigned Q0.16
73:60      kx                 unsigned, 5 integer and 9 fraction bits, tile-relative
87:74      ky                 unsigned, 5 integer and 9 fraction bits, tile-relative
94:88      tag                tile tag, 0 to 127
95         last               1 on the last sample of the tile
=========  =================  =================================================

smp_ready is 0 while the core is in reset, while CTRL.RUN is 0, while any
lane is clearing its tile memory after a core reset, while the clk side
serves an APB access (see `Configuration handshake`_), and while the
dispatcher cannot place the word at the head of the input buffer (see
`Dispatch`_).

Grid stream
-----------

=================  =========  ==================================================
Port               Direction  Description
=================  =========  ==================================================
grd_data[127:0]    out        two neighbouring grid points of one row
grd_tile[15:0]     out        {tag[6:0], beat[8:0]}
grd_valid          out        beat is valid
grd_ready          in         the hub takes the beat at this edge if valid
=================  =========  ==================================================

A beat transfers at a rising edge of clk where grd_valid and grd_ready are
both 1. grd_data, grd_tile and grd_valid come straight from registers.
grd_ready is the one input port that is not registered first. It drives the
load enable of the grid output register and the read pointer of the output
buffer in the same cycle, so that a beat is neither repeated nor dropped and
the stream runs at one beat per cycle. Once grd_valid is 1 it stays 1, with
grd_data and grd_tile unchanged, until the beat is taken. From beat 0 of a
tile until its beat 511 is taken, grd_valid is 1 in every cycle, whatever
grd_ready does, unless a beat is lost (see `Credit recovery`_).

Beat b of a tile holds row ``r = b / 16`` and columns ``c = 2 (b mod 16)``
and ``c + 1``:

============  ============================
Bits          Content
============  ============================
31:0          real sum of column c
63:32         imaginary sum of column c
95:64         real sum of column c + 1
127:96        imaginary sum of column c + 1
============  ============================

A tile drains as beats 0 to 511 in order, with no beat of another tile
between them. Beat 511 ends the tile. Tiles drain in the order in which
their lanes finished accumulating (the oldest drain request first, the lower
lane number first on a tie). That order is not otherwise tied to the sample
stream, and the hub must identify a tile by its tag. The next drain follows
the current tile's without a gap when another tile's last sample was taken
at least L cycles before the cycle in which the current tile's beat 511 is
first valid, where L is 55 for 4x4 and 79 for 6x6, provided that tile's lane
had no other sample to update and no sample ahead of that last sample waited
for a lane (the first sample of a tag reused while its earlier tile is open,
see `Dispatch`_).

APB
---

=================  =========  ==================================================
Port               Direction  Description
=================  =========  ==================================================
apb_psel           in         select
apb_penable        in         access phase
apb_pwrite         in         1 for a write
apb_paddr[11:2]    in         word address
apb_pwdata[31:0]   in         write data
apb_pstrb[3:0]     in         byte strobes of a write
apb_prdata[31:0]   out        read data, valid while apb_pready is 1
apb_pready         out        end of the access phase
apb_pslverr        out        error, valid while apb_pready is 1
=================  =========  ==================================================

The slave is APB4 with wait states. Every access, read or write, crosses
into clk through the configuration handshake and ends when the clk side
answers, so an access made while the core is out of reset takes several wait
states (at least 4 cycles of pclk in total). An access made while pclk sees
a core reset (see `Resets`_) ends sooner, with apb_pslverr. apb_prdata is 0
except in the last cycle of a read that succeeds. apb_pslverr is 0 except in
the last cycle of an access that fails. apb_pprot is not provided.

Scan
----

=================  =========  ==================================================
Port               Direction  Description
=================  =========  ==================================================
scan_en            in         1 in scan shift; 0 in functional operation
scan_in[4:0]       in         chain inputs: 0 to 3 in clk, 4 in pclk
scan_out[4:0]      out        chain outputs
=================  =========  ==================================================

scan_en is also the test enable of every clock gate. While scan_en is 1 the
SRAMs' memory enables are held off, so a shift writes no SRAM. A shift leaves
every flip-flop undefined. Both resets must then be applied, and the kernel
tables loaded again, before functional operation, because a flip-flop that
the shift left set can write a table once scan_en falls. The BIST
inputs of every SRAM are tied inactive in both modes. The chains are added
after synthesis, and in the RTL scan_out is 0.

Registers
---------

Addresses are byte addresses; apb_paddr carries bits 11:2. The active
configuration has one owner, the registers in clk, and a read returns the
value held there.

=======  ========  ======  ============  ========================================
Offset   Name      Access  Reset         Fields
=======  ========  ======  ============  ========================================
0x000    CTRL      RW      0x0000_0000   bit 0 RUN
0x004    STATUS    RO      see below     bit 0 RUN, bit 1 IDLE, bit 2 CLEARING,
                                         bit 3 BEAT_FAULT, bits 7:4 LANE_BUSY[3:0]
0x008    WINDOW    RW      0x0000_0000   bit 0 SIZE6: 0 for 4x4, 1 for 6x6
0x00C    KSCALE    RW      0x0000_8000   bits 15:0, unsigned Q8.8
0x010    PSHIFT    RW      0x0000_0010   bits 4:0, product shift
0x400    KERNEL    WO      not reset     256 words, entry i at 0x400 + 4i
=======  ========  ======  ============  ========================================

Bits outside the fields read as 0 and ignore writes. A write takes the bytes
that apb_pstrb selects, including in KERNEL. A read of KERNEL returns 0 with
no error. An access to any other address ends with apb_pslverr and has no
effect.

STATUS reads the clk side at the time of the read. IDLE is 1 when the input
buffer, the dispatcher, the pair stations, the staging FIFOs, the output
buffer and the grid output register are empty, no lane holds a tile, and no
lane is clearing. IDLE is 1 from the cycle after the last beat of the last
tile is taken, because that tile's lane is free before its beat 511 can be
valid. CLEARING is 1 while any lane clears its tile memory after a
core reset. BEAT_FAULT is 1 once a beat that was due at the output buffer
has not arrived, or a beat has arrived when none was due (see `Credit
recovery`_), and only a core reset clears it. LANE_BUSY[i] is 1 while lane i holds a tile (from its allocation to the
end of its drain) or clears its memory. Release 4.0 reads BEAT_FAULT as 0.

A kernel word holds the value at the entry in bits 15:0 (unsigned Q0.16)
and the slope to the next entry in bits 31:16 (signed, in the same units as
the value). Each write to KERNEL goes to all four lanes' tables.

Write rules
~~~~~~~~~~~

=====================================  =========================================
Write                                  Outcome
=====================================  =========================================
CTRL, RUN from 0 to 1 or unchanged     taken
CTRL, RUN from 1 to 0, engine idle     taken; smp_ready stays 0 from then on
CTRL, RUN from 1 to 0, engine busy     apb_pslverr, no effect
WINDOW, KSCALE, PSHIFT, KERNEL,        taken
RUN = 0
WINDOW, KSCALE, PSHIFT, KERNEL,        apb_pslverr, no effect
RUN = 1
STATUS                                 apb_pslverr, no effect
any, core in reset                     apb_pslverr, no effect, except a
                                       KERNEL write that had reached the pair
                                       stations (see `Resets`_)
=====================================  =========================================

Here RUN is the value before the write, and busy means that IDLE is 0. A
write with apb_pstrb[0] equal to 0 leaves RUN as it was and is taken. Loading
the tables and the configuration therefore always happens with RUN at 0, so
that no sample can meet a partly written table or configuration. The engine
starts when RUN is set.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The pclk side registers the access (address, write data, strobes, direction)
in the first access-phase cycle in which the handshake is free, and raises a
request. The registered access is held stable until the acknowledge
returns. The clk side sees the request through a two-stage synchronizer. In
the cycle after it sees the request it forces smp_ready to 0. In the second
cycle the input buffer shows any sample that was taken before smp_ready
fell, and the engine state of that cycle (IDLE, CLEARING and LANE_BUSY) is
registered beside the handshake, because it comes from across the die. The
clk side decides in the third cycle on that registered state, so the idle
test is exact, and a read of STATUS returns the state of the second cycle.
The
clk side then performs the access, returns read data and an error bit in a
register that is stable before it raises the acknowledge. smp_ready stays
at 0 from the cycle after the request is seen until the acknowledge is
raised, and a write that was taken is in all four lanes by then. Reads hold smp_ready
in the same way. The pclk side sees the
acknowledge through a two-stage synchronizer, ends the access phase with
apb_pready, and drops the request. The clk side drops the acknowledge when it
sees the request low, and the handshake is free again when the pclk side sees
the acknowledge low.

Dispatch
--------

The dispatcher maps a tag to a lane from the tile's first sample until that
lane has ended the tile's drain. A sample whose tag has no lane opens a tile
on the free lane with the lowest number. A sample whose tag belongs to a
tile whose last sample has already been dispatched (a closed tile, still
accumulating or draining) waits until that lane is free, and then opens a new
tile. When no lane is free, or the staging FIFO of the sample's lane has no
free entry, the stream stalls and nothing is dropped. Because the stream is
in order, a stalled sample stalls every sample behind it.

An uncontended sample reaches its lane's input register 4 cycles after the
block's input register takes it, and never more than 5 when the lane
accepts it at once.

Hub contract
------------

The hub keeps to these rules. The block's behaviour is specified only for a
hub that does.

- The samples of a tile arrive in order, and the tile's last sample has
  ``last`` set. Every tile has at least one sample.
- At most four tiles are open. A tile is open from its first sample until
  its beat 511 has been taken on the grid stream. A new tile, or a tag
  reused by a new tile, is opened only when fewer than four are open.
- The hub sends the open tiles in strict rotation, one sample per tile per
  turn, skipping a tile that has no sample ready.
- grd_ready never waits on smp_ready, because the sample stream can stall
  for a whole drain.
- A core reset aborts the image. The hub resets its own stream state with
  rst_n: every open tile is lost, no beat of it follows, and the hub restarts
  the image from cleared grid memory.

A hub that breaks the rotation is served without loss, more slowly. A hub
that opens a fifth tile after the last sample of one open tile has been sent
is also served without loss: the fifth tile's first sample stalls the stream
until that tile's lane is free. A fifth tile opened while all four open tiles
still have samples to send deadlocks the stream, because the samples that
would let a lane finish wait behind it.

Arithmetic
----------

All shifts below are arithmetic (floor) shifts of two's complement numbers.
``sat32(v)`` limits v to the range -2^31 to 2^31 - 1.

Density weighting
~~~~~~~~~~~~~~~~~

::

   wre = (data_re * density + 2^15) >> 16
   wim = (data_im * density + 2^15) >> 16

Both results fit in 22 signed bits.

Kernel weights
~~~~~~~~~~~~~~

The window W is 4 or 6, from WINDOW.SIZE6, and h = W / 2. For the x
direction (y alike, with ky), with kx as an integer in units of 1/512:

::

   ix = kx >> 9
   fx = kx & 511
   x0 = ix - h + 1                       (may be negative)
   for j = 0 .. W-1:
       x  = x0 + j                       (grid column of tap j)
       a  = |fx + 512 (h - 1 - j)|       (distance to the tap, 1/512 units)
       p  = a * KSCALE                   (27 bits)
       i  = p >> 17                      (table index)
       f  = (p >> 8) & 511               (interpolation fraction, 1/512 units)
       if a >= 512 h or i >= 256:  wx[j] = 0
       else:
           v = T[i][15:0]                (unsigned)
           s = T[i][31:16]               (signed)
           wx[j] = clamp((v + ((s * f + 256) >> 9)), 0, 65535)

T is the kernel table as written through KERNEL. A tap at or beyond h gets
zero weight, and so does a table index of 256 or more, so a large KSCALE
cannot wrap to the kernel's peak.

Spread and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

For every tap pair (j, k), with column x = x0 + j and row y = y0 + k:

::

   wxy = (wx[j] * wy[k] + 2^15) >> 16                    (16 bits, unsigned)
   rnd = 2^(PSHIFT - 1) if PSHIFT > 0 else 0
   cre = sat32((wre * wxy + rnd) >> PSHIFT)
   cim = sat32((wim * wxy + rnd) >> PSHIFT)
   if 0 <= x <= 31 and 0 <= y <= 31:
       G_re[y][x] = sat32(G_re[y][x] + cre)
       G_im[y][x] = sat32(G_im[y][x] + cim)

Taps outside columns or rows 0 to 31 are dropped. Each grid point receives
at most one contribution per sample, and the contributions of a tile's
samples are added in the order of the samples in the stream, so the
saturating sums are exact. A tile starts from all zeros.

A lane takes WINDOW, KSCALE and PSHIFT at the first sample of a tile and
keeps them for the whole tile.

Resets
------

=============  ==========================================================================
Reset          Effect
=============  ==========================================================================
rst_n alone    Empties the input buffer, the dispatcher, the pair stations, the staging
               FIFOs, every lane and the output buffer. Every open tile is lost and
               grd_valid is 0. CTRL, WINDOW, KSCALE and PSHIFT return to their reset
               values. The kernel tables keep their contents. After the reset each lane
               clears its tile memory (512 cycles, STATUS.CLEARING is 1), and smp_ready
               stays 0 until every lane is clear and RUN has been set again. When the
               synchronized core reset reaches pclk, a pending access is withdrawn and
               ends with apb_pslverr. The clk side ignores a request that was raised
               before its reset ended.
presetn alone  Returns the pclk side to its reset state. A request already raised, with
               its registered access, is kept until its acknowledge returns, so a write
               in flight completes in clk exactly once. An access registered before the
               third rising edge of pclk after presetn falls is kept; one not registered
               by then is dropped, and if the master holds it in the access phase, it is
               registered as a new access once the pclk side has left its reset. The
               clk side keeps its configuration and tables, so a read after the reset
               returns the active values.
both           The effects of both, in either order and with any overlap.
=============  ==========================================================================

Each reset must be held low for at least 4 cycles of pclk (80 ns, which is
more than 9 cycles of clk). This covers the two synchronizer stages and one
cycle of synchronous reset in each domain, and lets the pclk side see a core
reset before the clk side leaves it, so that a request raised before the
core reset is withdrawn. No port accepts a transfer while the logic behind it
is in reset. smp_ready and grd_valid are 0 from the third rising edge of clk
after rst_n falls (two synchronizer stages and the output register) until
the rules above allow them. apb_pready is 0 from the third rising edge of
pclk after presetn falls, and an APB access issued during presetn or in the
two cycles after it ends waits in the access phase until the pclk side has
left its reset. pclk sees a core reset from the third rising edge of pclk
after rst_n falls to the second after it rises. An access during a core
reset, seen in pclk, ends with apb_pslverr, and an access whose setup cycle
starts at or after the first rising edge of pclk after rst_n rises is served
normally. A kernel write that had already reached the pair stations when
a core reset withdrew its access stays in all four tables, and one that had
not is dropped in all four, so after a core reset in the middle of a table
load the whole load is repeated.

The content of an SRAM at power-up is undefined. The kernel tables must be
written before RUN is set for the first time; the tile memories are cleared
by the first core reset.

Lane partition
--------------

The lane is placed four times. All its ports are registered at the lane
boundary, and all of them are timed against clk.

==================  =========  ======================================================
Port                Direction  Description
==================  =========  ======================================================
clk                 in         core clock
rst_n               in         synchronous reset from the block's core reset synchronizer
scan_en             in         scan enable and clock-gate test enable
scan_in[1:0]        in         two clk chains
scan_out[1:0]       out        chain outputs
smp_valid           in         a sample for this lane
smp_data[95:0]      in         the sample word
smp_ready           out        the lane will take a sample in the next cycle
cfg_size6           in         WINDOW.SIZE6
cfg_kscale[15:0]    in         KSCALE
cfg_pshift[4:0]     in         PSHIFT
kw_valid            in         kernel table write
kw_addr[7:0]        in         table entry
kw_data[31:0]       in         kernel word
kw_strb[3:0]        in         byte strobes
drn_req             out        the tile has left the update pipeline and may drain
drn_grant           in         one-cycle pulse: the drain of this lane starts
drn_credit          in         one-cycle pulse: read one more beat
drn_valid           out        a beat of the drain
drn_beat[8:0]       out        its beat number
drn_data[127:0]     out        its two grid points, as on grd_data
tile_done           out        one-cycle pulse: the last word has been cleared, the lane is free
clearing            out        the lane is clearing its memory after a reset
==================  =========  ======================================================

The lane captures smp_valid and smp_data in its input register at every
edge. The block sends a sample only in a cycle where the lane's smp_ready is
1, and smp_ready is 1 only when the lane can hold one more sample whatever
else arrives. The staging FIFO frees an entry, and returns a credit to the
dispatcher, for each sample that the lane takes.

drn_req rises once the last update of the tile's last sample has been
written, and falls with drn_grant. Requests from every lane reach the
arbiter with the same latency, and the arbiter latches the tile's tag from
the dispatcher's lane map at grant. The drain arbiter keeps the only count
of free output-buffer entries, and an entry is freed when its beat moves
into the grid output register. For each grant it issues exactly
512 credits, no more than one per cycle and each reserving one entry, so a
lane starts and ends every drain with no credits. drn_grant and drn_credit
travel through the same stations, so a credit never overtakes its grant; a
credit may come in the cycle of the grant. The round trip from a credit to
its beat entering the output buffer is the same number of cycles for every
lane (the north pair station adds one register to match the south path), so
beats enter the buffer in the order of their credits. The arbiter may
therefore grant the next drain together with the last credit of the current
one, and the beats of consecutive drains follow each other without a gap
and without interleaving. The arbiter queues each tile's tag at grant and
takes it off the queue when the tile's marked beat leaves the output buffer
(see `Tile-end marker`_). tile_done frees the lane in
the dispatcher only, because beats of the lane can still be on their way to
the buffer when it pulses. For each credit the lane reads the next
beat, in order from 0, sends it with drn_valid after a fixed latency, and
clears that word of both banks through the write port two cycles after
reading it. tile_done pulses once the last clear has been written. While a
lane drains it takes no sample.

The block sends a lane no sample from the one marked last to that lane's
tile_done, and drn_grant only in a cycle where drn_req is 1. The lane is
verified under these two rules only. smp_ready alone does not keep the
first, because it comes from a register and can still be 1 in the cycle
after the sample marked last is taken. The lane would hold such a sample at
the head of its queue until tile_done, but since the block never sends one,
that hold is not exercised. A grant outside a request would start the drain
of an open tile. The dispatcher keeps the first rule, because it sends a
lane nothing from the sample marked last until the lane's tile_done reaches
its lane map. The drain arbiter keeps the second, because it grants only a
request that it has seen, and the request stays up until its grant. Both in
turn rely on the lane, which pulses tile_done only for a tile whose sample
marked last it has taken, drops drn_req only in the cycle after drn_grant or
after a reset cycle, and needs its rst_n low for at least two cycles.
``make formal`` proves both sides for lane 0.

After a reset the lane clears all 512 words of both banks, with clearing at
1, and holds smp_ready and drn_req at 0 until it is done.

Tile-end marker
~~~~~~~~~~~~~~~

Each beat reaches the output buffer with a tile-end marker, which the pair
station sets when the lane's drn_beat is 511. The grid output register takes
the beat number and the tag from the markers rather than from a free count,
so a lost or repeated beat mislabels at most the rest of its own tile, and the
next tile leaves with its own tag and beat numbers. The number and tag of a
beat that leaves the buffer follow from its marker and from the beat before
it:

========  ===============================  ========  ==========================================
Beat      Beat before it                   Number    Tag
========  ===============================  ========  ==========================================
marked    unmarked                         511       the tile's tag, which is then freed
marked    marked (beat 511 repeated)       511       the same as the beat before, no tag freed
unmarked  marked                           0         the next tile's tag
unmarked  unmarked, numbered below 511     one more  the same as the beat before
unmarked  unmarked, numbered 511 (the      1         the next tile's tag, and the tag of the
          marked beat was lost)                      tile before is freed
========  ===============================  ========  ==========================================

After a reset the beat before the first counts as a marked beat 511. With no
beat lost or repeated, the marked beats are the beats 511 and every tile
leaves as beats 0 to 511. The loss of a marked beat also mislabels beat 0 of
the next tile, which leaves as beat 511 of the tile before. Two faults in one
tile are given in `Credit recovery`_.

Credit recovery
~~~~~~~~~~~~~~~

The markers realign the labels. From release 4.1 the arbiter's credit echo
realigns the free count as well. A beat reaches the arbiter's beat_valid
input exactly 8 cycles after its credit left the arbiter's credit register,
over 8 registers on either a north or a south lane. The arbiter delays each
cycle's credit by those 8 cycles, so it knows in which cycles a beat is due,
and applies two rules at the buffer:

- A beat that is due and does not arrive is lost. The entry that its credit
  reserved is freed in the cycle in which it was due, as if the beat had
  been taken.
- A beat that arrives when no beat is due had no credit, and is dropped
  without being written, whether the buffer is full or not.

Every beat written therefore has its entry reserved, so the buffer never
overflows, and from the cycle after the fault (the recovery point) the free
count again equals the entries neither reserved nor filled. The drain then
runs at one beat per cycle with all 11 entries. Both rules set
STATUS.BEAT_FAULT. Without a fault the echo changes nothing, and the
function, latencies and throughput are those of release 4.0. Assertion
``echo_in_step`` (grd_drain_arb.sv) checks that every beat arrives exactly
when due.

The arbiter sees arrivals only. A copy of a beat, or a beat one cycle late,
that arrives in a cycle where another beat is due is written in that beat's
place and under its label, and the beat that was due is lost. The count
stays in line, so the echo sees no fault, BEAT_FAULT stays 0, and the
outcome is that of release 4.0. When the
marked beat of the last tile before the drain goes idle is lost, no later
beat frees its tag. Once the drain is empty (no drain, no beat in the buffer
or the grid output register, 11 entries free), the arbiter frees that tag and
returns the labels to their state after a reset, so the next tile leaves as
beats 0 to 511 with its own tag.

The outcomes below are for a tile with tag T followed by a tile with tag
T+1, with beats numbered as the lane sends them and labels given as
tag/number. A repeated beat arrives in a cycle where no beat is due, a
replaced one in a cycle where another is due. A north lane (0 or 1) and a
south lane (2 or 3) give the same outcome, because both round trips are 8
cycles. IDLE returns once the last drain has ended, and RUN can then be
cleared, in every case.

============================  =================================================  ====================================
Fault in tile T               Grid stream                                        Credits
============================  =================================================  ====================================
unmarked beat b lost          T/0 to T/b-1, then beats b+1 to 510 as T/b to      entry freed in the cycle in which
                              T/509, beat 511 as T/511 (label T/510 never        beat b was due
                              appears), then T+1/0 to T+1/511
marked beat 511 lost, T+1     T/0 to T/510, then beat 0 of T+1 as T/511, then    entry freed in the cycle in which
granted                       T+1/1 to T+1/511; T's tag is freed as beat 1 of    beat 511 was due
                              T+1 leaves
marked beat 511 lost, drain   T/0 to T/510, and T's tag is freed once the        entry freed in the cycle in which
then idle                     drain is empty; the next tile leaves as 0 to 511   beat 511 was due
                              with its own tag
unmarked beat b repeated      T/0 to T/511, then T+1/0 to T+1/511                copy dropped on arrival, buffer
                                                                                 never over 11 entries
marked beat 511 repeated      T/0 to T/511, then T+1/0 to T+1/511                copy dropped on arrival
beat b replaced by a copy     T/0 to T/511, with T/b carrying beat b-1's data    the copy takes the entry reserved
of beat b-1                                                                      for beat b
beat 511 replaced by a copy   T/0 to T/511, with T/511 carrying beat 510's       as above
of beat 510                   data, then beats 0 to 510 of T+1 as T+1/1 to
                              T+1/511, beat 511 as T+1/511
beat 0 of T+1 replaced by a   T/0 to T/511, T/511 again, then beats 1 to 510     as above
copy of beat 511              of T+1 as T+1/0 to T+1/509, beat 511 as T+1/511
beats b1 < b2 lost            beats b1+1 to b2-1 one short, b2+1 to 510 two      each entry freed in its own due cycle
                              short, beat 511 as T/511, then T+1 as sent
beats b and 511 lost, T+1     beats b+1 to 510 as T/b to T/509, beats 0 and 1    each entry freed in its own due cycle
granted                       of T+1 as T/510 and T/511, beats 2 to 510 of
                              T+1 as T+1/1 to T+1/509, beat 511 as T+1/511
one lost, one repeated        as for the lost beat alone                         as for the lost beat alone
fault before a core reset     beats still in the block are lost with the reset   the reset clears the echo, the count,
                              (Resets), and the first tile after it leaves as    the buffer, the tag queue and
                              0 to 511 with its own tag                          BEAT_FAULT
============================  =================================================  ====================================

A fault in the last cycles before a core reset is cleared with everything
else, including a lost beat whose due cycle falls after the reset.

The rules cover a beat lost or repeated on the drain chain, between a lane's
drn_valid register and beat_valid. A fault on the grant or credit path, or
inside a lane, upsets the lane's own count of its beats, which only a core
reset realigns. BEAT_FAULT is set in those cases too, because the beats do
not arrive when due:

==========================  ======================================================================
Fault                       Outcome until a core reset
==========================  ======================================================================
credit lost on its way to   the lane stays one beat short of its tile, never ends its drain, and
a lane                      keeps LANE_BUSY and IDLE at 0, so RUN cannot be cleared
extra credit to a lane      the extra beat is dropped, and the lane's later tiles leave one beat
                            out of step
grant lost                  the tile is never drained and its lane stays busy, and the tag queue
                            runs one tile behind
beat lost inside a lane     the lane's markers fall on the wrong beats of its later tiles
==========================  ======================================================================

In release 4.0 a lost beat kept its entry until a core reset, so the drain
lost one cycle in 11 and IDLE stayed 0, and a repeated beat filled an entry
that no credit reserved, so the buffer could overflow while grd_ready was
low.
