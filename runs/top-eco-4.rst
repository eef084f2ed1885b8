top-eco-4
=========

The ECO stage of commit "ECO: port registers back to within 0.40 ns of the
mean clock arrival on the routed database" on release-1's routed top
(5_4_route.odb of the release run, copied into a scratch build folder), at
4 threads. The stage's two recipe lines were run as make prints them, since
make would first have run the top's clock tree stage again, whose script
had only lost the procs that moved to flow/port_skew.tcl.

Release-1's sign-off failed the clocks check on two port registers, 0.555 ns
after the mean clock arrival (limit 0.5). The tree had left every port
register within 0.40 ns of the mean at the clock tree stage, on estimated
parasitics, and routing moved them. The ECO's check session now measures
each port register as sign-off does, midway between its early and late
arrival against the mean of the clock's registers, and reads the same
figure as sign-off:

::

   port registers at slow: mean 5.081 ns, worst +0.555 ns, 5 further than 0.40 ns
   port register u_drain_arb.read_pointer[4]_reg/CLK +0.478 ns from the mean: clocked from net10618 (+0.164 ns net within reach)
   port register u_core_reset_sync.meta_reg/CLK +0.478 ns from the mean: clocked from net10618 (+0.164 ns net within reach)
   port register smp_ready_reg/CLK +0.555 ns from the mean: clocked from clknet_1_1_0_clk_regs (+0.132 ns net, register moved 272 um)
   port register head_valid_reg/CLK +0.483 ns from the mean: clocked from clknet_1_1_0_clk_regs (+0.132 ns net, register moved 213 um)
   port register u_smp_in.spill_valid_reg/CLK +0.555 ns from the mean: clocked from clknet_3_2_0_clk_regs (+0.061 ns net, register moved 469 um)

The five registers sit at leaves of the tree that feeds the top's ungated
registers (clk_regs), which arrive 0.4 to 0.6 ns after the mean because the
gated drain arbiter entries, most of the top's registers, arrive earlier.
Two found an earlier net within 150 um, three took a net one or two levels
up the same tree and were moved beside it; legalization moved cells by at
most 98.9 um. The repair then resized 7 cells and added 17 hold cells, and
75 nets were routed again.

==============================  ===============  ===============
Figure (flow's extraction)      before the ECO   after the ECO
==============================  ===============  ===============
setup WNS, slow (ns)            -0.401           +0.072
setup TNS, slow (ns)            -1.586           0.000
hold WNS, fast, scan_en 0 (ns)  -0.018           +0.053
worst port register (ns)        +0.555           +0.378
port registers over 0.40 ns     5                0
nets over the antenna ratio     2                1
cells                           19,856           19,882
==============================  ===============  ===============

The antenna rounds left one net: south_data[103]_reg/D kept a Metal2 ratio
of 386.61 against 200 after three rounds, each of which put a single diode
on it. A second run with the global route stage's ratio margin of 60% in
those rounds (commit "ECO: antenna rounds repair with the global route
stage's ratio margin") did the same, one diode a round, and was stopped in
its third round. The stage took 1,259 s. Neither run went on to the final
stage or sign-off; top-eco-5 and top-eco-6 follow on the antenna.
