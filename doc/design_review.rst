Covellite-GRD design review
===========================

Each row is a concrete case that broke the plan or the interface
specification as first written, with the fix now in place and the test that
covers it. Rows F1 to F16 were found in the plan before design work, and rows
R1 to R4 are later cases that changed the architecture. Rows A1 to A10 come from
the review of the area changes (doc/plan.rst, Towards the die area goal):
the output buffer sized from its credit loop with the tag and beat number
held once, and the configuration carried on the sample broadcast. That
review read the requirements and the changed plan sections only, and its
cases were worked against the RTL afterwards. Rows M1 and M2 are
faults of the first interface specification that the Murphi model
``tile_protocol`` found (Murphi models, Findings).

Rows R41-1 to R41-10 come from the review of release 4.1's credit echo
(interface specification, Credit recovery), made by a reader who had no part
in the change. It read the requirements, the plan and the specification's
change, and worked the fault cases through the rules, the RTL patch and two
Verilator benches of its own (the arbiter alone, and the whole top with
faults written into its registers). Its cases were then made fault cases of
``make bench-beat-loss`` where the patched block can be steered into them.

The testbench's nine runs (workload, size6, hazard, backpressure, apb,
reset_core, reset_apb, reset_both and crosscheck) pass on the RTL at
STAGE_DEPTH 4, and the sign-off checks design, bench, coverage and mutants
pass, with every line and branch of the RTL covered. A run fails on any failed
RTL assertion, so the assertions named below hold in all nine runs.
STAGE_DEPTH is now 2, and the workload, backpressure and hazard runs have been
repeated at that depth and pass. Both Murphi models pass, ``tile_protocol``
(the drain hand-over as built) with 481,290 states and ``lane_pipeline``
with 594,886. The findings were written before routing, and no physical
check beyond placement was made for them. A row still marked planned names
the test that is missing.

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
     - ``+test=backpressure``, with grd_ready random at 50%, 60% and 80%,
       and ``+test=workload`` at one beat per cycle. Both pass. The testbench
       fails a beat that is repeated, dropped or changed while it waits, and
       a missing beat after one taken with grd_ready high.
   * - F2
     - The dispatcher is in order, so one full staging FIFO stalls every
       tile behind it. Bursts of 8 samples from one tile give 0.34 samples
       per cycle at depth 4, and a random tile order 0.37 to 0.39.
     - high
     - The hub contract of strict rotation, one sample per open tile per
       turn, is part of the interface specification, and the testbench's
       hub keeps it.
     - ``+test=workload`` in strict rotation, and the burst case of
       ``+test=backpressure``, in which bursts of 16 samples must stall the
       stream and every beat is checked. Both pass.
   * - F3
     - At 4x4 the kernel table is read in every cycle. With one buffer for
       the weighted sample, sample n+1 waits for the last product of sample
       n, which costs 10 cycles a sample and gives 0.358 samples per cycle.
     - high
     - The next coordinates are taken in the cycle of the last table read,
       the weights and the weighted sample are double-buffered, and a lane
       with a queued sample never skips an update slot.
     - Assertions ``a_pair_every_cycle``, ``a_no_gap_between_samples`` and
       ``a_weights_keep_pace`` (grd_lane.sv). ``+test=hazard``, which bounds
       the cycles per sample of tiles held in one lane, and
       ``+test=workload`` pass.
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
     - ``+test=hazard`` with these pairs at 4x4 and similar pairs at 6x6,
       assertions ``a_clear_empties`` (lane_hazard.sv) and
       ``a_masked_slot_idle`` (grd_lane.sv), and the Murphi model
       ``lane_pipeline``. All pass.
   * - F5
     - The first round's drains run one after another, so the average of a
       whole run depends on its length: 0.378 at 2 tiles per lane, 0.407 at
       4 and 0.423 at 8, against 0.444 in the steady state.
     - medium
     - The workload runs at least eight tiles per lane and measures the rate
       over whole tile periods in the steady state. The whole-run average
       is reported beside it.
     - ``+test=workload``, 32 tiles of 512 samples, which fails below 420.
       ``FIGURE samples_per_kcycle`` is 438 in the steady state and 421
       over the whole run at STAGE_DEPTH 4, and 438 in the steady state at
       STAGE_DEPTH 2.
   * - F6
     - A kernel write is taken in the cycle in which the first sample of a
       tile enters the idle engine. The sample's first table read meets the
       broadcast write, and the tile mixes old and new entries with no error.
     - medium
     - A write is taken only when the engine is idle, and smp_ready stays
       low until the write has reached all four lanes. Since R1, table writes
       are taken only with RUN at 0.
     - ``+test=apb`` passes. Kernel writes at RUN 1 are refused with a
       sample released 0 to 7 cycles after the write starts, and tables
       written while a sample waits with RUN at 0 are used by that sample.
       Every beat is checked against the table as written.
   * - F7
     - presetn falls while a kernel write request is in flight. The reset
       clears the request with its address and data, but the clk side has
       already seen it and writes zero into entry 0, the kernel's peak, in
       all four tables.
     - high
     - A request already raised keeps its registered access through presetn
       until its acknowledge returns, so the write completes once and intact.
     - ``+test=reset_apb`` passes, with presetn falling in 22 phases of a
       table write, half a pclk cycle apart, and every entry then read
       through two tiles.
   * - F8
     - After 6x6 and KSCALE 85 are programmed, rst_n alone returns the core
       to its reset window while APB still reads 6x6, and later tiles are
       wrong with no error. presetn alone does the reverse, and a
       read-modify-write of one field pushes reset values into the core.
     - high
     - The clk registers are the only owner of the active configuration and
       are reset by rst_n. APB reads return their values, and presetn leaves
       them.
     - ``+test=apb`` passes, with 6x6 and KSCALE 85 programmed and every
       register read back after rst_n alone and after presetn alone,
       followed by a byte write of KSCALE.
   * - F9
     - A write raised as rst_n asserts waits for an acknowledge that the
       reset clk side never gives, so apb_pready stays low through the reset
       and a bus that must release rst_n deadlocks. Released otherwise, the
       stale write is applied after the reset.
     - medium
     - When the core reset reaches pclk the pending access is withdrawn and
       ends with apb_pslverr. The clk side ignores a request raised before
       its reset ended.
     - ``+test=reset_core`` passes, with a WINDOW write started at each of
       16 pclk edges around the assertion of rst_n and 16 around its
       release. An access that hangs fails the run, and WINDOW is read back
       after each case.
   * - F10
     - With a separate drain bus from each pair station, about 478 signals
       cross the spine just south of the north strip. A 150 um spine offers
       546 tracks at 70% of Metal2, Metal4 and TopMetal1, too few once the
       vertical power straps and the spine's own nets are added.
     - medium
     - The drain buses merge in a chain, south station into north station,
       so one bus runs north of it and the cut carries about 331 signals.
       The spine width is derived from the cut count plus the straps.
     - The floorplan check (``make check-floorplan``) counted 402 signals
       at the cut in top-place-1, against 453 tracks at 70%, and the spine
       is now sized from that count. Global routing without overflow in the
       spine is planned, because nothing has been routed.
   * - F11
     - Setting STAGE_DEPTH to bring the synthesized top nearest 14,000 cells
       compares a synthesis count with an as-placed estimate, so it always
       picks 6 and adds 768 scan flip-flops and about 100,000 um2 of spine.
     - medium
     - The depth is set from the top's cells as placed, within 2 to 6, and
       the workload runs at that depth. The credit loop needs at least 2.
     - Cell counts at first synthesis and first placement are in Runs,
       Cell counts. STAGE_DEPTH is 2, set from top-place-1 (Covellite-GRD
       plan, STAGE_DEPTH), and ``+test=workload`` gives 438 samples per
       kcycle at that depth.
   * - F12
     - A hub that counts a tile as closed at its last sample sends the first
       sample of a fifth tile, which waits for a lane and blocks the other
       tiles (0.33 samples per cycle). A hub whose grd_ready waits on
       smp_ready deadlocks, because the sample stream can stall for a whole
       drain.
     - medium
     - The interface specification states that a tile is open until beat 511
       has been taken and that grd_ready never waits on smp_ready.
     - ``+test=backpressure`` passes with a hub that opens a fifth tile as
       soon as the last sample of an open tile has been sent. The stream
       must stall for at least 64 cycles, and every tile drains without
       loss.
   * - F13
     - A lane and its tag are released at the last clear while beats of its
       tile still wait in the output buffer with grd_ready low. A tag looked
       up late labels those beats with the tag of the tile that reuses it.
     - low
     - The tag is latched at grant and travels with the beats.
     - ``+test=hazard`` passes, with grd_ready held low for 500 cycles from
       beat 508 of tag 5 while tag 9 and a new tile of tag 5 open.
   * - F14
     - A valid and ready link from the staging FIFO to a lane whose ready is
       registered takes 6 cycles from the block's input register, over the
       limit of 5.
     - low
     - The FIFO is fall-through, and the lane returns a credit for every
       sample that it takes.
     - Assertion ``sample_latency`` (grd_top.sv) checks that an
       uncontended sample reaches its lane 4 cycles after the block's input
       register, and ``a_sent_when_ready`` (grd_lane.sv) that a lane is sent
       a sample only while its smp_ready is 1. Both hold.
   * - F15
     - A KSCALE above 256 / (W/2 - 2^-9) makes the table index reach 256,
       which wraps to entry 0, the kernel's peak.
     - low
     - A table index of 256 or more gives zero weight.
     - ``+test=size6`` passes, with KSCALE at 32,800 and 32,801 for 4x4 and
       at 21,859 and 21,860 for 6x6, on either side of the boundary, and at
       0 and 65,535.
   * - F16
     - One derivation applied 52% to the lane's cells alone and found a lane
       of 1,420 x 680 um, about half the planned area.
     - none
     - No change. Utilization counts cells and macros over the core area, as
       the flow and the sign-off figure do, and the 1,420 x 1,320 um
       estimate is at 51.3%. The outline is fixed at RTL freeze.
     - The floorplan check (``make check-floorplan``) reports the lane's
       cells and macros and the top's logic over their core areas. The top
       logic is at 56.0% of the strip and spine in top-place-1.
   * - R1
     - rst_n ends while the hub holds smp_valid high. After the 512-cycle
       clear smp_ready rises by itself, samples enter with the kernel table
       partly loaded (256 words take over 10 us of APB), and the rest of the
       load is then refused as busy.
     - high
     - CTRL.RUN is held in clk and resets to 0. smp_ready is low while RUN
       is 0, configuration and table writes are taken only while RUN is 0,
       and clearing RUN is taken only when the engine is idle.
     - ``+test=reset_core`` passes. The hub offers a tile from the third
       cycle of a core reset, and the run fails if smp_ready rises within
       512 cycles of the release or while RUN is 0. Writes refused at RUN 1
       and a RUN clear refused while busy are in ``+test=apb``, which
       passes.
   * - R2
     - After rst_n alone the hub continues tiles that the engine has lost.
       212 samples of 512 make a tile that looks normal, and a drain cut at
       beat 200 leaves the hub waiting for beat 511.
     - high
     - The hub contract states that a core reset aborts the image and
       resets the hub's stream state.
     - ``+test=reset_core``, with core resets in mid-tile and at beat 200
       of a drain, and the Murphi model ``tile_protocol``. Both pass.
   * - R3
     - Drain credits are undefined across a change of lane. A lane that
       starts its drain with a full count overflows a full output buffer.
     - medium
     - The arbiter holds the only count of free entries and sends exactly
       512 credits per grant, each reserving an entry. A lane starts and
       ends every drain with no credits.
     - The Murphi model ``tile_protocol`` passes its credit checks.
       Assertions ``credit_bound`` and ``no_overflow`` (grd_drain_arb.sv)
       and ``a_credit_in_drain`` and ``a_no_credit_after_last``
       (lane_drain.sv) hold.
   * - R4
     - A sample taken at the same edge as a configuration write request is
       not yet seen by the idle test that decides the write.
     - medium
     - On a write request smp_ready is forced low first and the idle test
       is made in the next cycle. With RUN, configuration writes are taken
       only while RUN is 0.
     - ``+test=apb`` passes, with RUN cleared while a sample is released 0
       to 15 cycles into the access. The write must be refused exactly when
       the sample has entered.
   * - A1
     - Idle block, grd_ready low, a drain granted: if the grid output
       register counts as an entry, 13 credits go out for 12 places and a
       beat is lost.
     - high
     - Holds as built. free_count counts buffer entries only (11) and an
       entry is freed when its beat moves into the grid output register,
       which loads whenever it is empty, so 12 credits meet 11 entries and
       the output register. The interface specification's sentence that
       counts the output register is corrected.
     - Assertion ``no_overflow`` in every bench run, with
       grd_ready random in ``+test=backpressure``.
   * - A2
     - The loop is 12 cycles if an entry is freed only when the hub takes
       its beat, and 12 entries then leave no spare.
     - medium
     - As built an entry is freed when its beat moves into the grid output
       register, so the loop is 11 registers and 11 entries run at one beat
       per cycle. A stage added to the loop needs one entry more.
     - Assertion ``full_rate`` holds in every bench run and
       fires in every run at 10 entries. Workload 438 samples per kcycle.
   * - A3
     - Credits through the north and then the south station make the south
       loop one cycle longer, and two drains handed over back to back meet
       in the north merge.
     - high
     - Holds as built. The north station adds one register to its grant and
       credit (LATE_START), so both pairs see the same loop (interface
       specification, Lane partition).
     - Assertion ``single_drain`` and the drain-order cases of
       ``+test=backpressure``.
   * - A4
     - With the tag read from the head of the tag table, beat 511 held in
       the grid output register by grd_ready low shows the next tile's tag.
     - high
     - The tag is registered into the grid output register with its beat
       (output_tag), and the table's read side advances when beat 511
       leaves the buffer.
     - Every drained beat's grd_tile is compared with the model's in all
       nine bench runs. Assertions ``tag_no_overflow`` and
       ``tag_no_underflow``.
   * - A5
     - The beat number counted at the output never realigns, so one lost or
       repeated beat mislabels every later beat until a core reset.
     - high
     - Changed after RTL freeze. Each beat carries a tile-end marker, set
       from the lane's drn_beat at 511, through the pair stations into the
       output buffer (129 bits an entry, still 11 entries). The grid output
       register numbers the beats and frees the tags at the markers
       (interface specification, Tile-end marker), so a lost or repeated
       beat mislabels at most the rest of its tile, and a lost marked beat
       also beat 0 of the next tile. The drain chain is 130 signals, and the
       lane is unchanged. The credit count is not realigned, and the
       assertions ``no_overflow``, ``beats_in_order`` and ``full_rate``
       still exclude a lost or repeated beat.
     - ``make bench-beat-loss``, a Verilator case outside the sign-off's
       bench because it forces the north station's merge load. Beat 200 of
       a tile from lane 2 is lost, and then the marked beat of the next
       tile, from lane 3. Every beat's tag, number and data are checked
       against the Tile-end marker rules and the reference model, and the
       tile after each loss leaves as specified. The drain then takes 562
       cycles for 511 beats after one loss and 625 cycles for 512 beats
       after two, and IDLE stays 0, so RUN cannot be cleared, until a core
       reset. After it IDLE returns and a tile drains at full rate.
       ``beats_in_order`` and ``full_rate`` fail in this case and are
       excused from the first loss to the core reset alone, because
       Verilator's $assertoff stops every assertion. Every other assertion
       holds. ``make bench-beat-loss-selftest`` shows the case failing on
       the free beat count that the markers replaced and on markers set
       at beat 510. A repeated beat is not exercised. Assertion
       ``marker_on_last`` (grd_drain_arb.sv) holds in every bench run and
       fires when the stations mark beat 510.
       Release 4.1 realigns the credits too (rows R41-1 to R41-10), and
       this case is now the fault case lost_unmarked_south, which expects
       the recovery.
   * - A6
     - A station that keeps kw_valid until the next configuration word
       writes the kernel table while samples read it.
     - high
     - kw_valid is registered every cycle from config_valid and the word's
       kernel bit, so it is one pulse a write.
     - Assertion ``kernel_pulse`` (fires with a kw_valid held high) and the
       kernel loads of every bench run.
   * - A7
     - A kernel write access takes two clk cycles more, up to one pclk wait
       state, seen by the APB master only.
     - low
     - KERNEL_SETTLE is 6. The interface specification gives no access
       length in cycles, and says that a write is in every table when the
       access ends.
     - ``+test=apb``.
   * - A8
     - WINDOW, KSCALE and PSHIFT writes would end before their word reaches
       the lanes if only kernel writes waited.
     - low
     - Every write taken waits KERNEL_SETTLE, so each is in all four lanes
       before its access ends.
     - Assertion ``config_settled`` (fires at a settle count of 3, holds from
       4) in every bench run.
   * - A9
     - A withheld-credit assertion fires in the first cycle after a stall of
       grd_ready.
     - low
     - ``full_rate`` counts only while grd_ready was high in the cycle
       before.
     - Every bench run.
   * - A10
     - The plan does not say whether the drain bus keeps drn_beat (138
       signals) or drops to 129.
     - low
     - The lane's ports are unchanged and it still drives drn_beat. In
       the RTL the beat number is read only by the order assertion, so
       synthesis removes the stations' beat registers and the drain chain is
       129 signals (valid and data), 130 with the tile-end marker of A5.
     - The synthesized netlist holds no chain_out_beat register.
   * - M1
     - A drain ended when tile_done reaches the arbiter lets the next grant
       latch its tag while beats of the first tile are still on the drain
       path. A late beat then enters the output buffer with the second
       tile's tag, or between its beats.
     - high
     - tile_done frees the lane in the dispatcher only, and the drain is
       paced by credits alone. Every lane's round trip from credit to output
       buffer is equal (the north pair station adds one register), so beats
       enter the buffer in credit order and the next drain may be granted
       with the last credit of the current one. Tags are queued at grant and
       leave the queue with beat 511. The interface specification states
       this in Lane partition.
     - ``+test=backpressure`` passes three drain-order cases, in which the
       first drain is held at beat 0 while the other lanes finish, and equal
       tiles in strict rotation that finish together under random
       grd_ready. The RTL assertions ``beats_in_order``
       (grd_drain_arb.sv) and ``single_drain`` (grd_pair_station.sv) hold in
       every run, and both fail in that run when the north station's extra
       register is removed. The Murphi model ``tile_protocol`` checks this
       hand-over with clocked, equal round trips and finds no
       counterexample: every beat enters the buffer with its own tile's tag,
       drains never interleave and every tile drains. Its variant without
       the extra register fails in the north merge.
   * - M2
     - A fifth tile opened while all four open tiles still have samples to
       send deadlocks the stream. Its first sample waits at the dispatcher
       for a free lane, and the samples that would let a lane finish wait
       behind it.
     - medium
     - The hub contract allows four open tiles, and a fifth only after the
       last sample of an open tile has been sent (interface specification,
       Hub contract).
     - The contract's rule, and the early fifth tile of
       ``+test=backpressure`` as in F12, which passes. The deadlocking order
       breaks the contract and is not run.
   * - R41-1
     - A credit or grant lost on its way to a lane, or an extra credit, is
       not a beat fault. With lane 0's credit dropped before beat 100, the
       stream looks like a lost marked beat, lane 0 never ends its drain,
       IDLE stays 0 and RUN cannot be cleared; the lane's read count is
       never realigned at a grant.
     - high
     - Outside the ECO, because the cure (the lane's read count cleared at
       each grant) is in the lane, which stays as released. The
       specification states the scope of the recovery (the drain chain
       from drn_valid to the arbiter) and the outcome of each fault outside
       it until a core reset. BEAT_FAULT is set in each of them.
     - Not exercised by the fault cases. The outcomes in the specification
       rest on the review's own full-top runs, which were not kept in the
       project.
   * - R41-2
     - A beat lost inside a lane, between its read and drn_valid, shifts
       that lane's tile-end markers for every later tile, because drn_beat
       is a free-running count.
     - medium
     - As R41-1: stated in Credit recovery as needing a core reset.
     - Not exercised by the fault cases, as R41-1.
   * - R41-3
     - A copy of a beat, or a late beat, that arrives in another beat's due
       cycle is written in its place. The first text said the outcome was
       that of a lost beat, but no label is skipped: the copy carries the
       lost beat's label, and a copy at beat 511 or at beat 0 of the next
       tile mislabels the whole next tile.
     - high
     - Credit recovery gives the three replaced-beat rows, and says that
       the echo cannot see such a fault, so BEAT_FAULT stays 0 and the
       outcome is release 4.0's.
     - Fault case replaced_in_slot: beat 300 of tag 41 held into the 301
       slot, the marked beat of tag 42 into beat 0 of tag 43, and beat 510
       of tag 44 into its own 511 slot; every label follows the table, and
       the case passes on release 4.0's RTL as well.
   * - R41-4
     - The first text said a lost beat shows as a skipped number; the
       skipped label is 510 and not b, a lost marked beat skips none, and
       with the free count realigned nothing else showed the fault.
     - medium
     - STATUS bit 3, BEAT_FAULT, is set by a missing due beat or a beat that
       arrives when none is due, and cleared only by a core reset. The
       lost-beat row names the label that never appears.
     - Every fault case checks BEAT_FAULT: 0 at its start, 1 from two
       cycles after the fault, and 0 again after a core reset
       (before_reset). ``make bench-beat-loss-selftest`` fails a copy of
       the arbiter that sets the bit for lost beats only.
   * - R41-5
     - A marked beat lost from the last tile before the drain goes idle
       leaves its tag queued and the labels at beat 510. IDLE returns, RUN
       can be cleared, and the next tile's beat 0 then leaves as beat 511
       of the old tile.
     - medium
     - The arbiter frees that tag and returns the labels to their state
       after a reset once the drain is empty (free count 11, nothing in
       the buffer or the grid output register) while the last beat out was
       unmarked, which a fault-free stream never leaves.
     - Fault case lost_marked_idle: tag 42 loses its marked beat, IDLE
       returns, RUN is cleared and set again, and tag 43 leaves as 0 to
       511. On release 4.0's RTL IDLE stays 0. The self-test fails a copy
       without the realignment.
   * - R41-6
     - The sign-off's bench has no fault run, so without a fault the echo's
       lost and write terms change nothing that it sees, and a mutant there
       survives the mutants check.
     - medium
     - None in the sign-off: its bench may not reach inside the block, and
       a beat cannot be lost from the ports. The fault cases stand in for
       it, outside the sign-off.
     - ``make bench-beat-loss-selftest`` fails copies of the arbiter with
       the echo one cycle short, without the dropped-beat rule, without the
       idle realignment and with BEAT_FAULT set for lost beats only. The
       draw of the sign-off's mutants on the patched RTL kept release 4.0's
       survivors and drew none in the echo.
   * - R41-7
     - The first ECO database read -9.153 ns before repair at
       u_drain_arb.free_count[3]_reg from grd_ready, with the new gates
       drawn along the reset and scan nets away from their registers and
       the unregistered grd_ready in front of a three-operand add.
     - high
     - The free count is formed from registers first and take only selects
       between it and one more. The patch places each new gate at the mean
       of the registers whose logic it computes.
     - The ECO stage's reports (runs/eco-1.rst) and the release run's
       sign-off of grd_top_eco.
   * - R41-8
     - The marked-beat-lost row said the old tile's tag is freed at beat 0
       of the next tile; it is freed as beat 1 leaves.
     - low
     - Row corrected.
     - Fault case lost_marked.
   * - R41-9
     - The plan and the specification called the 8 cycles the first eight
       stages of the loop and the same stages on every lane; they are the 8
       registers after the credit register, whose number, not kind, is the
       same on both sides, up to beat_valid.
     - low
     - Wording corrected.
     - Assertion ``echo_in_step`` holds in all nine sign-off runs, and the
       self-test's copy with the echo one cycle short fails.
   * - R41-10
     - IDLE returning and RUN clearing after a fault, and every written beat
       having an entry, hold for faults on the drain chain only.
     - low
     - Credit recovery states its scope once, ahead of the faults outside
       it.
     - As R41-1.
