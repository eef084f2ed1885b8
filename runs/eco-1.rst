eco-1 to eco-5
==============

The ECO stage (eco/eco.mk) on release 4.0's routed top, from the first patch
to the one that the release keeps. Each run started from the same database,
build/grd_top/6_final.odb of release-4.0, on this machine's build folder,
with the RTL patch and the scripts as they stood at the time (not committed
between runs).

=====  ===========================  ===========  ===============================  ==============================
Run    Change                       Patch cells  Before repair (slow / fast)      Outcome
=====  ===========================  ===========  ===============================  ==============================
eco-1  echo only; new gates at the  +90 -64      setup -9.153 ns, 79 slew misses  repair left -1.024 ns; stopped
       mean of every pin they touch
eco-2  free count from registers,   +131 -81     not reached                      route stage stopped, SIGSEGV
       BEAT_FAULT, idle realign;                                                  in repair_antennas
       gates at their registers
eco-3  antennas left to the         +131 -81     setup -1.702 ns, hold -0.169 ns  repair session stopped the
       timing ECO                                                                 same way
eco-4  dead cells removed before    +156 -106    not kept                         the same
       new ones are made
eco-5  diodes of removed logic      +156 -105    setup -1.804 ns, hold -0.162 ns  setup +0.076 ns, hold
       kept on a changed net                                                      +0.086 ns, 0 markers
=====  ===========================  ===========  ===============================  ==============================

eco-1: placement
----------------

The first patch put each new gate at the mean of every pin that it touched,
so gates on the reset and scan-enable nets were drawn up to 1,000 um from
the registers that they fed. The timing check before repair read::

   grd_ready -> u_drain_arb.free_count[3]_reg/D   slack -9.153 (slow)
   eco_cell_93/Y (sg13g2_o21ai_1)   0.184 pF   slew 2.724 ns
   eco_cell_79/Y (sg13g2_nand3b_1)  0.261 pF   slew 3.699 ns   at y 2,434 um, its register at y 1,361 um

Repair brought it to -1.024 ns, and the run was stopped. The RTL also put
the unregistered grd_ready in front of a three-operand add. From eco-2 on,
the free count is formed from registers and take only selects between it and
one more, and each new gate starts at the mean of the registers whose logic
it computes, each new flip-flop at the mean of what it feeds.

eco-2 to eco-4: the antenna repair
----------------------------------

With the gates in place, repair_antennas stopped with a segmentation fault,
first in the route stage's own session and then in the timing ECO's, which
starts from the written database::

   [INFO GRT-0012] Found 6 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

Under gdb the instance was null. Removing dead cells before making new ones,
so that the new cells take the free entries of the database's tables
(eco-4), changed nothing, and neither did filling every free entry in a test
session. Renaming the existing ANTENNA_ diodes to a gapless sequence in a
test session let the repair run. The patch had removed the diodes of the
dead nets, which left gaps in their numbering, and repair_antennas names a
new diode by a count, so it named one as an existing diode and got none.
From eco-5 on, the diodes of removed logic stay where they are, on the new
net of the nearest changed pin.

eco-5
-----

The patch changes 53 register and clock-gate pins, adds 10 flip-flops, 144
gates and 2 clock leaf buffers, and removes 105 cells. The route stage
routed 216 nets again in 240 s with no marker. The timing ECO of the flow
(flow/eco.tcl, unchanged) found 134 misses, then repaired:

==========================  ==================  ==================
Figure                      Before repair       Final stage
==========================  ==================  ==================
setup, slow                 -1.804 ns           +0.076 ns
hold, fast                  -0.162 ns           +0.086 ns
worst path before repair    grd_ready to u_drain_arb.tag_read_reg/D
cells                       14,274              14,316
router markers              0                   0
==========================  ==================  ==================

The sign-off's frozen check then read 184 cells added, 105 removed, 10
resized, 5 moved and 573 nets with new wiring, against the start database.
The 5 moved cells are registers and buffers that the repair resized; the
detailed placement of the repair moved them by up to 16 um. The nets with new
wiring are the 216 of the patch and those that detailed routing and the
antenna rounds touched beside them. These figures set the ECO's goals in
signoff/grd_top_eco.toml.
