mutants-1
=========

The mutants check of the top, run three times on main at commit 7a637e9
("Runs: top-eco-7, ..."), each into its own folder, and once on the lane.
The check needs only the RTL and the bench, so no layout was built. The
release record release-2 gives the top's control mutants as 19 of 20
(survivor 92), and a clean rebuild of the same commit reported 18 of 20
(survivors 91 and 92). That rebuild's report is not kept.

::

   signoff run signoff/grd_top.toml --only mutants --out build/signoff/mutants-a -j 4
   signoff run signoff/grd_top.toml --only mutants --out build/signoff/mutants-b -j 4
   taskset -c 0,1 signoff run signoff/grd_top.toml --only mutants --out build/signoff/mutants-c -j 2
   signoff run signoff/grd_lane.toml --only mutants --out build/signoff/mutants-lane-a -j 4

The tool's own lines are the same in all three runs of the top:

::

   PASS  mutants      2 of 2 items passed, 313 s
           note: all: set aside by rule, without proof, and redrawn: 5, 30, 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 27 (all): rtl/lane_spread.sv:100: u_lane3.u_spread.odd_low2[4] stuck at 1 in '32'(low) + (32'(high) << 8)', in the logic of u_lane3.u_spread.odd_wxy3 (Yosys's $add, pin A, bit 4 of 24)
           note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 92 (control): rtl/lane_weight.sv:157: u_lane2.u_weight.valid2 stuck at 1
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 3 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

and on the lane:

::

   note: survivor 106 (control): rtl/lane_bank.sv:40: u_bank0.u_hazard.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_bank0.write_m
   note: survivor 109 (control): rtl/grd_lane.sv:246: '!tile_closed' stuck at 1, in the logic of u_weight.allow
   control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Runs
----

The other load on the 15-core machine was light in every run (a load
average of 2 to 6, most of it these runs). Run c shared two cores between
its jobs, and two processes making random accesses over 512 MB ran on two
further cores for its whole length.

=========  =====  =====  =======  ========  ========  ==================  ===========================
Run        Level  Cores  Time     All       Control   Survivors           Redrawn
=========  =====  =====  =======  ========  ========  ==================  ===========================
mutants-a  top    4      313 s    29 of 30  19 of 20  27; 92              set aside 5, 30, 31, 91;
                                                                          equivalent 7, 26, 108
mutants-b  top    4      278 s    29 of 30  19 of 20  27; 92              as mutants-a
mutants-c  top    2      473 s    29 of 30  19 of 20  27; 92              as mutants-a
lane-a     lane   4      137 s    30 of 30  18 of 20  106, 109            set aside 27, 102;
                                                                          equivalent 10
=========  =====  =====  =======  ========  ========  ==================  ===========================

The three runs of the top drew the same 57 mutants (0 to 34 for all, 90 to
111 for control) and gave every one the same verdict. Only the run named as
the killer changed. In mutants-a, 26 mutants were first failed by
test=crosscheck and two by test=workload. Mutants-b names test=reset_apb
and test=backpressure for the same 28, and mutants-c test=backpressure for
those two. The runs are tried in the order of
the processor time of their unmutated runs (0.2 to 1 s), which changes from
run to run, and the first failing run is the one recorded. No run of any
mutant hung. Their limit is 10 s plus five times the unmutated run's
processor time (11 to 15 s here), far above the time a run takes, and the
bench's limit of 40 seconds for all runs together plays no part in the
check. The draw takes no seed unless --seed is given.

Cause
-----

A mutant that survives every run is tried by two analyses before it is
counted. One follows its difference through the design with a model
checker (ABC's pdr), and sets the mutant aside when the difference reaches
only a RAM's pins while the RAM is idle. The other proves equivalence. A
mutant set aside or proved equivalent is replaced by the next one of the
pool. Each query runs under a processor-time cap, 15 s for the top's
follow-up queries and 20 s for the equivalence proofs (prlimit --cpu in
each query's .cmd file), and a query that reaches its cap is undecided.
After two undecided queries the mutant stays a survivor.

For mutant 91, the first follow-up query (the registers next to the mutant)
reached the 15 s cap in mutants-b and mutants-c, where each query was
watched. The second (all registers) proves that the difference dies, in 5.74
s (mutants-a), 6.16 s (mutants-b) and 5.55 s (mutants-c) of pdr's own time,
about 7 to 8 s of the cap with the steps before it. Mutant 91 is therefore
set aside and mutant 111, the next of the control pool, is drawn in its
place. Mutant 111 (drain_write of lane 3 stuck at 1 in odd_write) is caught
by test=reset_both, so control is 19 of 20. Where the second query also runs
out of its 15 s, 91 stays a survivor, 111 is never drawn, and control is 18
of 20 with survivors 91 and 92, which is what the clean rebuild reported.
The deciding query of every other redrawn mutant takes under 2 s, and the
survivors 27 and 92 end with two queries at the cap.

The caps are processor time, so a busy machine that only delays a query
does not move the verdict. Two jobs sharing two cores next to two
memory-bound processes (mutants-c) gave 5.55 s. The query needs about twice
its processor time to flip the figure, which a slower processor or a
heavily shared one (a host that runs other guests on the same physical
cores) can take. The flip of 18 of 20 was not reproduced here. The control
figure of the top is therefore 19 of 20, or 18 of 20 where mutant 91's
follow-up query runs out, and both are above the limit of 14.

Mutants 91 and 106
------------------

Mutant 91 of the top is the reset branch of slot at rtl/lane_spread.sv:200
in lane 3's spread unit. The tool names the net by one of its aliases:
u_lane3.u_bank0.u_hazard.rst_n is the same net as u_lane3.reset_n and
u_lane3.u_spread.rst_n. The mutated mux is slot's alone (in mutated.v,
``_2111_ = (reset_n | on[91]) ? {slot[3:0], busy} : 5'h00``). The other
registers of that block, and the hazard unit, keep their reset. Mutant 106
of the lane is likewise the reset branch of write_m at
rtl/lane_bank.sv:40 in bank 0, named through the hazard unit's port.

Without its reset, slot keeps shifting busy during a reset, so bits from
before the reset reach the clock gates of the product, weight, sample, sum
and result stages for up to five cycles. The valid bits and busy are still
reset, and later bits of slot come from busy, so the stale bits always run
ahead of any new sample. A stage loaded by a stale bit holds a value that
is overwritten before a valid column uses it. The lane uses even_address
and odd_address only with their valid bit (the bank's read, write and
hazard compare) and the column values only when the bank's update_b, three
cycles later, is set. What changes is the bank address while the bank is
idle, which reaches the SRAM address pins with the enables low. This needs
no reset length. The tool sets the mutant aside by the same rule.

Without its reset, write_m keeps a write that was in flight for one cycle
after the reset edge. write_b is reset, so with two or more reset cycles
write_m is cleared before write_b can take it, and no pin of the bank
changes. After a reset of one cycle, write_b rises in the next cycle, and
the bank writes one extra word at a stale address. Its data is 0, since the
hazard selects and update_b have just been reset. The lane's own clear then
writes 0 to every word before any read, so the lane's outputs would still
not change, but that last step is an argument only. The Covellite-GRD
interface specification (Resets) requires at least 4 pclk cycles, more
than 9 cycles of clk. Every stage on the way to a lane (the synchronizer,
the pair station's register and the lane's boundary register) is a plain
register, so a lane's reset lasts at least 9 cycles.

Proofs
------

``make formal`` proves both, and ``make formal-selftest`` shows each proof
failing where the design does differ (18 s for both targets). Each proof
compares the unit with the mutant's reset removed (the mux select tied
inactive in Yosys after elaboration) against the unit as written. Both
start from one arbitrary power-up state, under free inputs and resets held
low for the stated number of edges at power-up and at every assertion.

==================  =====================================  ================  ================
Task                Claim                                  Engine            Result
==================  =====================================  ================  ================
bank prove          every SRAM pin and output, reset 9     abc pdr           PASS
bank two            the same, reset 2                      abc pdr           PASS
bank short          the same, reset 1                      abc pdr           FAIL at step 2
spread prove        control outputs and used columns, 9    smtbmc z3, k=3    PASS
spread short        the same, reset 1                      smtbmc z3, k=3    PASS
spread reach        a used column after slot has differed  smtbmc z3, cover  reached, step 16
spread unqualified  columns compared in every cycle        smtbmc z3         FAIL at step 2
spread frozen       the same claim, slot held at 0         smtbmc z3         FAIL at step 11
==================  =====================================  ================  ================

The bank's failing trace is the case above: a write in flight at a reset of
one cycle turns write_enable on in both SRAMs at step 2, at address 268
with data 0. The spread unit's unqualified trace has slot at 01001 at power
up. The mutant's copy shifts on through the reset, and at step 2 it has
loaded even_address and the column values of both sides while their valid
bits are low. The bank proof removes both SRAMs, compares their input pins
in every cycle and gives both banks the same free read data. The spread
proof cuts the products, sums and result stages out of both units and
assumes only that a stage loaded by both from the same earlier stage gets
the same value. The inputs of each cut stage were listed from the
flattened netlist (even_low2 from even_wx1 and wy1, even_wxy3 from the two
products, the sample stage from a weight and scale_real or scale_imag, the
sum and result stages from the stage before and pshift). Stage by stage
lemmas, also proved, carry the induction. Without the cut, neither pdr nor
k-induction with z3 or yices had decided after 11 to 28 minutes.

Not checked
-----------

The clean rebuild's report was not available, so its query times are not
known. No run here reached the cap on 91's second query, and a machine
slow enough to do so was not at hand. The lane's post-reset clear, which
would hide 106 even after a reset of one cycle, is not proved. The spread
proof models an out-of-range read of active_wx or active_wy, which needs
size6 to change in the middle of a sample, as 0 in both units. Both proofs
rely on the SRAM ignoring its address and data pins while its enables are
low, as the tool's rule does. Mutant 109 of the lane was not looked at
again.
