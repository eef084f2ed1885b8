mutants-2
=========

The mutants check of both levels before and after the tile-end marker of the
drain (design review A5) and the bench's product vectors, with the proofs
that answer the survivors no stimulus reaches. The check needs only the RTL
and the bench, so the figures of the release runs and of the runs with
``--only mutants`` agree wherever the RTL and the bench do.

Before and after
----------------

Release-3 is the release run of release 3.0, and release-3.1 that of
release 3.1 (runs/release-3.1.rst). The candidate run is a clean
``make -j2 signoff`` of commit "Plan (Budgets): how the top's flow holds its
side ..." (c4e05a9), the first with the tile-end marker, whose RTL the
release keeps. The draw follows the text of each expression, so the marker's
edits to the drain renumbered the top's mutants by one from 28 on: release-3's
survivor 28 is the candidate's 29, the same bit of the same adder.

=============  =====  ========  ========  ==============================  ==============================
Run            Level  All       Control   Survivors                       Redrawn
=============  =====  ========  ========  ==============================  ==============================
release-3      top    29 of 30  19 of 20  28; 93                          see release-3
candidate      top    29 of 30  18 of 20  29; 92, 93                      set aside 5, 28, 32, 33
release-3.1    top    29 of 30  18 of 20  29; 92, 93                      set aside 5, 28, 32, 33
release-3      lane   30 of 30  18 of 20  106, 109                        set aside 27, 102
candidate      lane   30 of 30  18 of 20  106, 109                        set aside 27, 102
release-3.1    lane   30 of 30  18 of 20  106, 109                        set aside 27, 102
=============  =====  ========  ========  ==============================  ==============================

The survivors, as the tool gives them in the candidate run and in release-3.1:

::

   survivor 29 (all): rtl/lane_spread.sv:100: u_lane3.u_spread.odd_low2[4] stuck at 1 in '32'(low) + (32'(high) << 8)', in the logic of u_lane3.u_spread.odd_wxy3 (Yosys's $add, pin A, bit 4 of 24)
   survivor 92 (control): rtl/lane_spread.sv:200: u_lane3.u_bank0.u_hazard.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_lane3.u_spread.slot
   survivor 93 (control): rtl/lane_weight.sv:157: u_lane2.u_weight.valid2 stuck at 1
   survivor 106 (control): rtl/lane_bank.sv:40: u_bank0.u_hazard.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_bank0.write_m
   survivor 109 (control): rtl/grd_lane.sv:246: '!tile_closed' stuck at 1, in the logic of u_weight.allow

Mutant 92 of the top is the site of release-2's 91, which the tool set aside
in release-3 and counts as a survivor here, since its own follow-up query
reached the processor cap. The top's control figure therefore reads 18 of
20 against release-3's 19 with no change of the RTL there.

Product vectors
---------------

The workload run ends, after the power window, with a set of samples chosen
by tests/cases/gen_products.py from the arithmetic of the interface
specification. For 4x4 and 6x6 alike, every lane takes the set back to back
and again with gaps, and the set drives every bit of the spread's byte
products to 0 and to 1 at a position where the other value changes a grid
sum. The bits that cannot reach the rounding position are left out. This
stimulus does not move the drawn figures above. A fault simulation outside
the sign-off, on a copy of the RTL with any one of the 736 bits of one
lane's product registers stuck at 0 or 1 by a run-time option (not kept),
found 80 faults that lane 0's bench missed before and 32 after. The 32 are
all in the low byte of the low half product, which the proof below shows
cannot change an output.

Proofs
------

``make formal`` proves, for each survivor, that the mutant changes nothing
the design uses, and ``make formal-selftest`` shows each proof failing on a
broken case:

========  =====  ===============================================================
Mutant    Level  Proof
========  =====  ===============================================================
29        top    product_low_byte: the real spread unit with bit 4 of the
                 addend forced to 1 by Yosys's mutate keeps odd_wxy3 equal in
                 every cycle for every pair of half products, because the
                 other addends are zero in bits 0 to 7 and no carry leaves the
                 low byte (bit 8 forced fails)
92        top    spread_slot_reset: the slot of the spread unit without its
                 reset clears within a reset of at least nine cycles, and its
                 stale loads reach the bank address only with the enables low
93        top    weight_valid2: the weight unit with valid2 stuck at 1, beside
                 the original and the real spread unit, keeps start, pop,
                 staged_valid and the staged sample equal in every cycle and
                 the weights that the spread reads equal at every take
                 (k-induction, depth 16), given a reset of nine cycles
106       lane   bank_write_reset: write_m without its reset changes no pin of
                 its bank for any reset of two cycles or more
109       lane   lane_closed_tile and top_closed_tile: under the lane's
                 contract (interface specification, Lane partition) the mutant
                 changes no output, SRAM pin or register, and the block keeps
                 that contract at lane 0
========  =====  ===============================================================

The proof of 93 also assumes two rules that it does not prove of the lane:
the window size changes only while the weight unit, its staging and the
spread are empty, and no kernel write meets a table read (interface
specification, Registers). Dropped one at a time, each makes the proof
fail. A proof of the first rule on the whole lane did not close, by pdr
within 600 s or by induction at depth 24, and is not kept. The
multipliers of the weight unit are cut from both copies, with the same
result assumed for the same inputs.

The proofs of 109 join a proof of the lane under two rules with a proof
that the block keeps them, each assuming what the other gives. The joining
step is argued from the signals being register outputs, not checked by a
tool, and the block's side is proved for lane 0 at STAGE_DEPTH 2 alone.

The tool still counts every survivor above, since its own proof starts from
zeros without the lane's contract or the length of the reset, and stops at
its processor cap.
