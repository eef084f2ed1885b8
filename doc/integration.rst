Covellite-GRD integration guide
===============================

Covellite-GRD (``grd_top``) is delivered as a hard block of |die|
(|die_area|) in IHP SG13G2. It holds four placements of the lane partition
``grd_lane`` (|lane_size| each, five SRAMs each) around a spine that holds
all of the top's logic and runs from the south edge to the north edge. The memory
hub abuts the north edge, which carries both streams. APB, clocks, resets
and scan are on the west edge. The block draws its supply from TopMetal2
straps that cross the whole die from west to east and are fed at both ends.

Figures in this guide that depend on the layout come from the routed top
and are written by ``make integration-doc``. The hand-off files are written
by ``make handoff`` and listed with their checksums in the hand-off's
manifest.

.. include:: integration_pins.rst
   :end-before: .. part lanes

Outline
-------

The block is placed as drawn (R0), with its origin at the lower left corner
of the die. The core is inset from the die by |margin|, and that margin
holds nothing but the pins and the strap ends.

==================  ==========================================
Region              Extent
==================  ==========================================
die                 |die|
core                |core|
spine               |spine|
north band          |strip|, over the north lanes and plain
channel             |channel|, between the north and south lanes
==================  ==========================================

.. include:: integration_pins.rst
   :start-after: .. part lanes
   :end-before: .. part north pins

The east lanes are mirrored (MY), so every lane has its pins on the edge
that faces the spine. The spine's width is the narrowest at which the
signals across its busiest cut routed (Covellite-GRD plan, Towards the die
area goal). No route of the block passes over a lane, through the channel,
or between a lane and the die edges to its west, east or south: the block
routes in the spine, the band and the core margin above it.

Pins
----

Pins sit on the north and west edges only. The north edge carries
|north_pins|, and the west edge carries |west_pins|, all above the north
lanes. Every pin is a rectangle of |pin_shape| (width along the edge by depth
into the die) that touches the die edge.

The north pins follow the hub's order from west to east, with bit 0
westmost in every bus. The tables below are the requirement, and
``make check-pins-budgets`` holds the placed top to them.

.. table:: Pin order on the north edge

   ====  ================  =========  ======
   Rank  Port              Direction  Layer
   ====  ================  =========  ======
   1     grd_data[127:0]   out        Metal2
   2     grd_tile[15:0]    out        Metal2
   3     grd_valid         out        Metal2
   4     grd_ready         in         Metal2
   5     smp_data[95:0]    in         Metal2
   6     smp_valid         in         Metal2
   7     smp_ready         out        Metal2
   ====  ================  =========  ======

The west pins are placed from the top of the die downwards in the order
below, one 0.42 um track apart on Metal3 and Metal5 in turn (a layer cell
Metal3/Metal5 gives the turn, the first pin on Metal3), and every one of
them lies above the north lanes, beside the band over u_lane0 and the core
margin above it. Their wires reach the spine through that band.

.. table:: West pins

   ================  =========  =============
   Port              Direction  Layer
   ================  =========  =============
   apb_psel          in         Metal3/Metal5
   apb_penable       in         Metal3/Metal5
   apb_pwrite        in         Metal3/Metal5
   apb_paddr[11:2]   in         Metal3/Metal5
   apb_pwdata[31:0]  in         Metal3/Metal5
   apb_pstrb[3:0]    in         Metal3/Metal5
   apb_prdata[31:0]  out        Metal3/Metal5
   apb_pready        out        Metal3/Metal5
   apb_pslverr       out        Metal3/Metal5
   pclk              in         Metal3/Metal5
   presetn           in         Metal3/Metal5
   clk               in         Metal3/Metal5
   rst_n             in         Metal3/Metal5
   scan_en           in         Metal3/Metal5
   scan_in[4:0]      in         Metal3/Metal5
   scan_out[4:0]     out        Metal3/Metal5
   ================  =========  =============

The positions of every pin as placed follow.

.. include:: integration_pins.rst
   :start-after: .. part north pins
   :end-before: .. part west pins

.. include:: integration_pins.rst
   :start-after: .. part west pins
   :end-before: .. part scan chains

Clocks, resets and modes
------------------------

clk and pclk are asynchronous to each other and meet only in the
configuration handshake, whose crossings are bounded to one clk period.
Both clocks enter at the west pins and are buffered inside the block. The
chip's clock tree must balance against the mean insertion delay from each
clock pin to the block's registers, because the port budgets count from
that arrival:

==========  ===========  =======================================================
Clock       Period       Mean insertion delay to the registers (range)
==========  ===========  =======================================================
clk         8.70 ns      |clk_latency|
pclk        20.0 ns      |pclk_latency|
==========  ===========  =======================================================

The block has two modes. In func, scan_en is held at 0. In scan_shift,
scan_en is held at 1, both clocks run at 40 ns from the tester, every clock
gate is open and the SRAMs' memory enables are held off, so a shift writes
no SRAM. A shift leaves every flip-flop undefined, so both resets and a new
load of the kernel tables must follow it before functional operation
(interface specification, Scan). Both modes are timed with a setup
uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and 5% early and late
derates on cells and nets.

rst_n and presetn are active low and asynchronous at the pins. Each enters
its domain through a two-stage synchronizer, and each must be held low for
at least 4 cycles of pclk (80 ns). The assertion is bounded to one clk
period from the pin, and no hold check applies to them.

Chains 0 to 3 shift on clk and chain 4 on pclk. Each clk chain runs through
the two chains of one lane, entered behind a lockup latch and an AND with
scan_en. The chains as stitched are:

.. include:: integration_pins.rst
   :start-after: .. part scan chains
   :end-before: .. part end

Power
-----

The block has one supply pair, VDD and VSS at 1.20 V nominal, with
|straps|. Each VDD strap sits |strap_spacing| from its VSS partner, and the
pairs repeat at a pitch of |strap_pitch|, from |strap_first| up to
|strap_last|. |strap_holes| The straps run over
|strap_span|, the core's full width, and they are the block's supply pins.
Inside, they drop onto the top's TopMetal1 straps and Metal1 rails and onto
each lane's TopMetal1 supply straps.

The chip must feed every strap at both ends, on the west and east edges of
the core (|feed_points|), from a ring or grid on TopMetal2. The ends lie
inside the die by the core margin, so the chip's TopMetal2 must reach in
over that margin at the full strap width. The sign-off drop analysis takes
exactly these ends as ideal sources, 1 um inside each end.

Static IR drop is limited to 3% of the supply per rail at full load,
measured from the feed points. The limit is used up inside the block, 2.0%
within each lane and 1.0% in the top's grid above it (Covellite-GRD plan,
Power). No share of it is left to the chip, whose drop up to the feed points
comes on top of the block's 3%.

Keep-outs and routing layers
----------------------------

The block uses every metal layer. Signals are routed on Metal1 to Metal5,
and on TopMetal1 outside the lanes, and the supply straps cover the die on
TopMetal2. The chip must therefore keep its cells and its routes off the die
on every layer, apart from the connections to the pins at the die edge and
the strap extensions at the core's west and east edges. The pins are
reached on their own layer from outside the die. The block needs no halo of
its own, because its core margin already keeps its cells and routes away
from the die edge, but chip routing beside the pins must keep the layer's
spacing to them.

TopMetal2 lines wider than 5 um that run beside each other for more than
50 um must stay 5 um apart. The strap extensions and the chip's ring must
keep this spacing to the block's straps and to each other.

SRAM test ports
---------------

The block contains 20 SRAMs, one RM_IHPSG13_1P_256x32_c2_bm_bist and four
RM_IHPSG13_2P_512x32_c2_bm_bist in each lane. Their BIST ports are not
brought out. The wrappers tie them inactive in both modes, and the SRAMs are
reached only through the lane's own logic:

======================================  ===========  ============================
SRAM pins                               Tied to      Macros
======================================  ===========  ============================
A_BIST_EN, A_BIST_CLK, A_BIST_MEN,      0            both
A_BIST_WEN, A_BIST_REN
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM      all 0        both
B_BIST_EN, B_BIST_CLK, B_BIST_MEN,      0            2P 512x32
B_BIST_WEN, B_BIST_REN
B_BIST_ADDR, B_BIST_DIN, B_BIST_BM      all 0        2P 512x32
A_DLY, B_DLY                            1            A_DLY both, B_DLY 2P 512x32
======================================  ===========  ============================

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
block's registers in the same mode and corner. Inputs are driven by
sg13g2_buf_4 and outputs see 10 fF, except the APB outputs, which see 20
fF. A maximum given in percent is a share of the period of the row's clock
in that mode. The minimum is the hold side. ``make check-pins-budgets`` holds
both constraint sets, as the timing tool reads them, to the two tables below.

.. table:: Block port budgets

   =========  =====  ==========  ======  ====  =====================================================
   Direction  Clock  Modes       Max     Min   Ports
   =========  =====  ==========  ======  ====  =====================================================
   in         clk    func        3.5 ns  0     smp_data smp_valid grd_ready
   out        clk    func        3.5 ns  0     smp_ready grd_data grd_tile grd_valid
   in         pclk   func        10 ns   0     apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                                                apb_pstrb
   out        pclk   func        10 ns   0     apb_prdata apb_pready apb_pslverr
   in         clk    scan_shift  50%     0     smp_data smp_valid grd_ready
   out        clk    scan_shift  50%     0     smp_ready grd_data grd_tile grd_valid
   in         pclk   scan_shift  50%     0     apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                                                apb_pstrb
   out        pclk   scan_shift  50%     0     apb_prdata apb_pready apb_pslverr
   in         clk    both        50%     0     scan_en scan_in[3:0]
   in         pclk   both        50%     0     scan_en scan_in[4]
   out        clk    both        50%     0     scan_out[3:0]
   out        pclk   both        50%     0     scan_out[4]
   in         none   both        none    none  rst_n presetn
   =========  =====  ==========  ======  ====  =====================================================

grd_ready is the one input that is not registered first. It drives the
output buffer's read pointer and the load enable of the grid output
register in the same cycle, leaving 8.70 - 3.5 - 0.26 = 4.94 ns inside the
block. Every other stream port is registered at the pins.

Inside the block, every lane port is registered at the lane boundary, and
one constraint set serves all four placements. The lane's budget gives the
block's stations and wires 60% of the period on each side of a lane port, and
the lane keeps the other 40%:

.. table:: Lane port budgets

   =========  =====  =====  ===  ===  ==============================================================
   Direction  Clock  Modes  Max  Min  Ports
   =========  =====  =====  ===  ===  ==============================================================
   in         clk    both   60%  0    rst_n smp_valid smp_data cfg_size6 cfg_kscale cfg_pshift
                                      kw_valid kw_addr kw_data kw_strb drn_grant drn_credit
   out        clk    both   60%  0    smp_ready drn_req drn_valid drn_beat drn_data tile_done
                                      clearing
   in         clk    both   60%  0    scan_en scan_in
   out        clk    both   60%  0    scan_out
   =========  =====  =====  ===  ===  ==============================================================

The flat timing of the routed top with its four lanes must give each lane's
boundary paths at least the slack that the lane reaches alone at these
budgets, at slow for setup and at fast for hold, so that the top keeps
within its 60%. ``make checks`` compares the two. The functional ports (every
lane port except clk, scan_en, scan_in and scan_out) are compared in func.
The scan ports carry data only while shifting, and their budget is a share of
the scan_shift period, so scan_in and scan_out are compared in scan_shift,
against the lane alone in scan_shift. The scan enable is held constant in both
modes and is not compared.

Hand-off
--------

``make handoff`` writes the hand-off into build/handoff from the routed
layouts of both levels as they stand, and rebuilds none of them:

==============  ===============================================================
Kind            Content
==============  ===============================================================
GDS             the top with the four lanes' layouts merged, and the lane alone
LEF             the lane's abstract with pins, obstructions and the antenna
                figures of each pin, from flow/lef_antenna.py, and the top's
                abstract with pins and obstructions
Liberty         the lane and the top at slow, typical and fast
netlists        both levels, with every cell and the supply pins, and without
                the physical-only cells (fill, decap, tap and antenna diodes)
SPEF            both levels, from the final stage's one extraction
SDC             both levels in func and scan_shift, written by the timing tool
                after reading the project's constraints, so that none is
                sourced from elsewhere
timing          flat path reports of the top with its lanes, setup at slow and
                hold at fast in both modes
==============  ===============================================================

The antenna figures are not written by the abstract writer, so
flow/lef_antenna.py adds them to the lane's abstract from the lane's routed
database. The lane's own wire between a pin and its gates is counted in the
gate area that the abstract states, since the antenna checker of the flow
and of sign-off counts no ANTENNAPARTIALMETALAREA: an input pin's
ANTENNAGATEAREA is g - a/200, where g is the gate area that the lane's
metal joins to the pin and a that metal's area, at the worst layer below the
one at which the lane joins a diode or driver to the pin. With the metal A
of a chip's or the top's wire on the pin, A / (g - a/200) <= 200 is the
kit's cumulative ratio (A + a) / g <= 200. An ANTENNADIFFAREA is stated
only where the lane joins a diffusion to the pin at the pin's own layer:
each output pin carries the diffusion of its driver, and no input carries
one. The lane's tile tag inputs (smp_data[94:88]) are unread and carry
none. The figures are not partial areas: a tool that also reads
ANTENNAPARTIALMETALAREA should not be given the lane's wire a second time.
In the same way the lane's flow reads copies of the SRAMs' LEFs whose gate
areas are net of the SRAMs' partial metal (flow/sram_lef_antenna.py);
``make check-antenna-views`` holds both to their databases.

The top has besides an antenna diode (sg13g2_antennanp) beside the inputs
of every lane, one for the inputs of one lane on one net, and beside each
of its gates that a lane output drives, and the lane one beside the inputs
of each SRAM that no tie cell drives and beside each gate that an SRAM
output drives (flow/global_route.tcl). After detailed routing every gate
within 10% of a ratio by check_antennas gets a diode as well. ``make
check-antenna-gds`` measures the merged GDS of the top, with the lanes' and
the SRAMs' metal and gates, by a copy of the kit's antenna deck in which a
diode or a driver counts only from the metal that joins it. The top's
abstract gives no antenna figures: a chip that routes to the top should put
a diode beside each of the top's input pins, joined to it on the pin's own
layer or below.

The top's timing views are written by scripts/top_views.tcl, one session
for each corner, so that no view can take another corner's delays. A timing
view reads the top's extraction of its corner, the lanes' views of the same
corner and the func constraints with scan_en free and no driving cell on the
inputs, with the clock tree propagated from a source latency of 0. Its arcs
carry neither the clock uncertainty nor the OCV derates of the constraints,
which the chip applies itself.

The top's abstract is written by scripts/top_abstract.py from the routed
database, with its pins as the abstract writer gives them. Every routing
layer is obstructed over the whole die except an opening at each pin on the
pin's own layer. A signal pin's opening is the pin with the layer's smallest
spacing around it, so that a wire of the pin's width that ends on the pin
keeps its spacing to the obstruction. The supply straps end at the core edge
and the chip extends them over the core margin, so a supply pin's opening
runs along its strap to the west and east die edges. The script stops if an
opening would hold a shape of another net or an instance, or would not reach
the die edge.

.. table:: Openings of the top's abstract

   =========  ========================  ===============================================
   Layer      Pins                      Opening at each pin
   =========  ========================  ===============================================
   Metal1     none                      none
   Metal2     244 at the north edge     0.62 um wide, 1.21 um deep from the die edge
   Metal3     49 at the west edge       0.62 um wide, 1.21 um deep from the die edge
   Metal4     none                      none
   Metal5     49 at the west edge       0.62 um wide, 1.21 um deep from the die edge
   TopMetal1  none                      none
   TopMetal2  39 VDD and 39 VSS straps  10 um wide (the 6 um strap and 2 um either
                                        side), from the west to the east die edge
   =========  ========================  ===============================================

scripts/check_top_views.py requires the abstract to have the die's size and
the DEF's pins, with obstructions on every layer that the layout routes on.
It takes each pin's opening by the same rule, with the spacings of the tech
LEF, and fails where a layer is open outside the openings, where the
obstruction reaches into an opening, and where an opening does not reach the
die edge. Every clock-to-output arc of the fast view must be below the same
arc of the typical view, and the typical view below the slow one. The timing
views of release-1 were compared with the full top under the same
constraints, both without uncertainty and derates and with 10 fF on each
output. Times are in
ns, for a rising port or output. Setup agrees exactly, as does hold, and the
views' clock-to-output delays are up to 0.045 ns pessimistic.

.. table:: Top timing views against the full top

   ======  ================  ======  ========  ==========
   Corner  Arc               View    Full top  Difference
   ======  ================  ======  ========  ==========
   slow    clk to grd_valid  6.873   6.828     +0.045
   slow    clk to smp_ready  7.252   7.207     +0.045
   slow    smp_valid setup   -1.316  -1.316    0.000
   slow    grd_ready setup   -1.268  -1.268    0.000
   typ     clk to grd_valid  4.413   4.384     +0.029
   typ     clk to smp_ready  4.593   4.564     +0.029
   typ     smp_valid setup   -1.071  -1.071    0.000
   typ     grd_ready setup   -1.071  -1.071    0.000
   fast    clk to grd_valid  2.976   2.957     +0.019
   fast    clk to smp_ready  3.052   3.032     +0.019
   fast    smp_valid setup   -0.993  -0.993    0.000
   fast    grd_ready setup   -0.931  -0.931    0.000
   ======  ================  ======  ========  ==========

Open items
----------

The figures of this guide come from the release run release-4.3 (runs/),
from the ECO'd top of release 4.3, except the comparison of the timing
views above, which was made on release-1.

- The lane is signed off, and so is the base top that the ECO'd top starts
  from; the ECO'd top, which is the delivered block, is not (SIGNOFF OPEN on
  its setup, below). The
  floorplan check's own rule for the spine's cut (the plan's track use,
  which sized the strip floorplan's spine) is not met by the 270.72 um
  spine, which routed without overflow; it stands open in the project's
  list of open items.
- The supply straps end at the core edge, and the chip draws their
  extension over the core margin.
- The top's port registers take their clock up to 0.385 ns from the mean
  arrival at the slow corner, against the limit of 0.5 ns that the port
  budgets count on (0.377 ns on the base top).
- The delivered top misses setup by 0.0087 ns at the slow corner on one
  path, from grd_ready to u_drain_arb.tag_read_reg, and the flat design of
  the top with its four lanes misses hold by 0.111 ns at the fast corner
  (0.071 ns at slow), where the top alone holds +0.022 ns. Both stand open
  in the project's list of open items; the release is not signed off at
  the top (SIGNOFF OPEN).
- The top's abstract gives no antenna figures, so a chip's own antenna
  check cannot see the top's wire or gates behind a pin: put a diode beside
  each of the top's input pins, as the top does at its lanes' pins.
- The flow's own static drop analysis of the top reads 1.53% on VDD, where
  sign-off reads 0.43% on the worse rail with the same feed points. The
  flow takes an activity of 0.1 in place of the workload and the layer
  resistances of its parasitic estimates in place of the kit's, as the plan
  shows (Power, Flow and sign-off drop). Sign-off's figure is the one held
  to the limit.
- A beat lost or repeated on the drain chain is recovered without a core
  reset from release 4.1 on, and STATUS bit 3 (BEAT_FAULT, new in release
  4.1) records it until the next core reset (interface specification,
  Credit recovery). A fault on a lane's grant or credit path, or inside a
  lane, sets BEAT_FAULT too but needs a core reset. Software that sees
  BEAT_FAULT should treat the tiles in flight as suspect.
