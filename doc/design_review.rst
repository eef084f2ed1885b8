Covellite-GRD design review
===========================

Before design work the plan was reviewed by reviewers who had no part in it,
and who worked concrete cases through it to show each fault. The findings were
fixed in the plan, and this table keeps the result. Rows F1 to F16 are the
findings of that review, and rows R1 to R4 are later cases that changed the
architecture and were handled the same way. No test in the table has been run
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - F1
     - With grd_ready registered before use, ready low then high on
       consecutive edges sends beat 100 twice, and high then low drops it.
       Sending a beat every other cycle instead makes a drain 1,024 cycles
       long and the bound 2,048 / 5,120 = 0.40 samples per cycle.
     - high
     - grd_ready is the one input not registered first. It drives the output
       buffer's read pointer and the grid output register's load enable.
     - ``+test=backpressure`` and ``+test=workload``, planned
   * - F2
     - The dispatcher is in order, so one full staging FIFO stalls every
       tile behind it. Bursts of 8 samples from one tile give 0.34 samples
       per cycle at depth 4, and a random tile order 0.37 to 0.39.
     - high
     - The hub contract of strict rotation, one sample per open tile per
       turn, is part of the interface specification, and the testbench's
       hub keeps it.
     - ``+test=workload`` in strict rotation, and the burst case of
       ``+test=backpressure`` (a stall and no loss), planned
   * - F3
     - At 4x4 the kernel table is read in every cycle. With one buffer for
       the weighted sample, sample n+1 waits for the last product of sample
       n, which costs 10 cycles a sample and gives 0.358 samples per cycle.
     - high
     - The next coordinates are taken in the cycle of the last table read,
       the weights and the weighted sample are double-buffered, and a lane
       with a queued sample never skips an update slot.
     - RTL assertion of an update pair in every cycle while a sample is
       queued, and ``+test=workload``, planned
   * - F4
     - Hazard entries kept as the last two updates survive idle cycles and
       the drain clear. A tile's last sample at (10.5, 10.5) then forwards
       its row 12 sums into the next tile's first sample at (10.5, 13.5). A
       masked tap of a sample at (31.25, 9.5) wraps to word 192, which the
       next sample at (1.25, 13.5) updates one cycle later.
     - medium
     - Entries shift every cycle, bubbles and masked slots enter as invalid,
       a drain start or reset clears them, and a masked slot enables neither
       SRAM port.
     - ``+test=hazard`` with these pairs, and the Murphi model
       ``lane_pipeline``, planned
   * - F5
     - The first round's drains run one after another, so the average of a
       whole run depends on its length: 0.378 at 2 tiles per lane, 0.407 at
       4 and 0.423 at 8, against 0.444 in the steady state.
     - medium
     - The workload runs at least eight tiles per lane and measures the rate
       over whole tile periods in the steady state. The README also gives
       the whole-run average.
     - ``+test=workload``, ``FIGURE samples_per_kcycle`` at least 420,
       planned
   * - F6
     - A kernel write is taken in the cycle in which the first sample of a
       tile enters the idle engine. The sample's first table read meets the
       broadcast write, and the tile mixes old and new entries with no error.
     - medium
     - A write is taken only when the engine is idle, and smp_ready stays
       low until the write has reached all four lanes. Since R1, table writes
       are taken only with RUN at 0.
     - ``+test=apb``, a write with a sample in the same and the next cycle,
       planned
   * - F7
     - presetn falls while a kernel write request is in flight. The reset
       clears the request with its address and data, but the clk side has
       already seen it and writes zero into entry 0, the kernel's peak, in
       all four tables.
     - high
     - A request already raised keeps its registered access through presetn
       until its acknowledge returns, so the write completes once and intact.
     - ``+test=reset_apb``, presetn in each phase of a table write and every
       entry checked after it, planned
   * - F8
     - After 6x6 and KSCALE 85 are programmed, rst_n alone returns the core
       to its reset window while APB still reads 6x6, and later tiles are
       wrong with no error. presetn alone does the reverse, and a
       read-modify-write of one field pushes reset values into the core.
     - high
     - The clk registers are the only owner of the active configuration and
       are reset by rst_n. APB reads return their values, and presetn leaves
       them.
     - ``+test=apb``, readback after each reset alone, planned
   * - F9
     - A write raised as rst_n asserts waits for an acknowledge that the
       reset clk side never gives, so apb_pready stays low through the reset
       and a bus that must release rst_n deadlocks. Released otherwise, the
       stale write is applied after the reset.
     - medium
     - When the core reset reaches pclk the pending access is withdrawn and
       ends with apb_pslverr. The clk side ignores a request raised before
       its reset ended.
     - ``+test=reset_core``, an APB write in every cycle around rst_n
       assertion and release, planned
   * - F10
     - With a separate drain bus from each pair station, about 478 signals
       cross the spine just south of the north strip. A 150 um spine offers
       546 tracks at 70% of Metal2, Metal4 and TopMetal1, too few once the
       vertical power straps and the spine's own nets are added.
     - medium
     - The drain buses merge in a chain, south station into north station,
       so one bus runs north of it and the cut carries about 331 signals.
       The spine width is derived from the cut count plus the straps.
     - floorplan check of the cut count against tracks, and global routing
       without overflow in the spine, planned
   * - F11
     - Setting STAGE_DEPTH to bring the synthesized top nearest 14,000 cells
       compares a synthesis count with an as-placed estimate, so it always
       picks 6 and adds 768 scan flip-flops and about 100,000 um2 of spine.
     - medium
     - The depth is set from the top's cells as placed, within 2 to 6, and
       the workload runs at that depth. The credit loop needs at least 2.
     - cell counts at first synthesis and first placement in runs/, and
       ``+test=workload`` at the chosen depth, planned
   * - F12
     - A hub that counts a tile as closed at its last sample sends the first
       sample of a fifth tile, which waits for a lane and blocks the other
       tiles (0.33 samples per cycle). A hub whose grd_ready waits on
       smp_ready deadlocks, because the sample stream can stall for a whole
       drain.
     - medium
     - The interface specification states that a tile is open until beat 511
       has been taken and that grd_ready never waits on smp_ready.
     - ``+test=backpressure``, a fifth tile offered early (a stall and no
       loss), planned
   * - F13
     - A lane and its tag are released at the last clear while beats of its
       tile still wait in the output buffer with grd_ready low. A tag looked
       up late labels those beats with the tag of the tile that reuses it.
     - low
     - The tag is latched at grant and travels with the beats.
     - ``+test=hazard``, grd_ready held low around beat 511 while the tag is
       reused, planned
   * - F14
     - A valid and ready link from the staging FIFO to a lane whose ready is
       registered takes 6 cycles from the block's input register, over the
       limit of 5.
     - low
     - The FIFO is fall-through, and the lane returns a credit for every
       sample that it takes.
     - RTL assertion of at most 5 cycles to every lane's input register,
       planned
   * - F15
     - A KSCALE above 256 / (W/2 - 2^-9) makes the table index reach 256,
       which wraps to entry 0, the kernel's peak.
     - low
     - A table index of 256 or more gives zero weight.
     - ``+test=size6``, KSCALE at its boundary values, planned
   * - F16
     - One derivation applied 52% to the lane's cells alone and found a lane
       of 1,420 x 680 um, about half the planned area.
     - none
     - No change. Utilization counts cells and macros over the core area, as
       the flow and the sign-off figure do, and the 1,420 x 1,320 um
       estimate is at 51.3%. The outline is fixed at RTL freeze.
     - floorplan check of lane and top-logic utilization, planned
   * - R1
     - rst_n ends while the hub holds smp_valid high. After the 512-cycle
       clear smp_ready rises by itself, samples enter with the kernel table
       partly loaded (256 words take over 10 us of APB), and the rest of the
       load is then refused as busy.
     - high
     - CTRL.RUN is held in clk and resets to 0. smp_ready is low while RUN
       is 0, configuration and table writes are taken only while RUN is 0,
       and clearing RUN is taken only when the engine is idle.
     - ``+test=reset_core``, planned
   * - R2
     - After rst_n alone the hub continues tiles that the engine has lost.
       212 samples of 512 make a tile that looks normal, and a drain cut at
       beat 200 leaves the hub waiting for beat 511.
     - high
     - The hub contract states that a core reset aborts the image and
       resets the hub's stream state.
     - ``+test=reset_core`` and the Murphi model ``tile_protocol``, planned
   * - R3
     - Drain credits are undefined across a change of lane. A lane that
       starts its drain with a full count overflows a full output buffer.
     - medium
     - The arbiter holds the only count of free entries and sends exactly
       512 credits per grant, each reserving an entry. A lane starts and
       ends every drain with no credits.
     - the Murphi model ``tile_protocol``, planned
   * - R4
     - A sample taken at the same edge as a configuration write request is
       not yet seen by the idle test that decides the write.
     - medium
     - On a write request smp_ready is forced low first and the idle test
       is made in the next cycle. With RUN, configuration writes are taken
       only while RUN is 0.
     - ``+test=apb``, a sample at the edge of a write, planned
