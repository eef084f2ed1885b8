top-eco-2
=========

The ECO stage as committed, on top-final-4's routed database at 4 threads,
followed by the final stage. Against top-eco-1, the repair session sets
placement as the source of estimates after reading the check's SPEF, so
that the nets it changes are estimated from placement and the rest keep
their extracted parasitics. The stage's two recipe lines were run as make
prints them, because make itself would first have run the lane's new ECO
stage and its final stage again (the final stage's script and input
changed). A scratch run of the check on the lane found no miss and copied
its routed database through in 22 s.

The check found five misses (setup, one capacitance, three antenna nets).
The repair:

::

   nets over the fanout limit through diodes alone, kept from repair: 21
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 4 nets.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.301 | ...
       final |       0 |       0 |        1 |      0 |     1 |    +0.0% |    0.636 | ...
   [INFO RSZ-0032] Inserted 13 hold buffers.
   nets routed again: 42
   [INFO DRT-0199]   Number of violations = 117.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0015] Inserted 21 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   router markers after the ECO: 0

request_strb[0]_reg became a sg13g2_sdfrbpq_2, response_data[6], [7] and
[13] each got a sg13g2_buf_8, setup repair put one buffer after the
sg13g2_nand4_1 on the enables' paths (head_pop) and swapped one pair of
pins, and 13 hold cells went before drain arbiter entries, 12 of them at
scan inputs. The router needed 4 passes, and one antenna round put 21
diodes on the three nets that the route stage had left (16 of them on
net9343). The stage took 550 s, 21 s of it the check. The final stage, at
4 threads, took 59 s.

====================================  ===============  ===============
Figure                                top-final-4      top-eco-2
====================================  ===============  ===============
ECO stage, flow's extraction:
setup WNS, slow, scan_en 0 (ns)       -0.301           +0.611
setup TNS, slow (ns)                  -0.569           0.000
hold WNS, fast, scan_en 0 / 1 (ns)    +0.016 / +0.016  +0.051 / +0.051
drivers over the capacitance limit    1                0
drivers over the fanout limit (a)     18               19
nets over the antenna ratio           3                0
final stage (three corners loaded):
setup WNS, slow (ns)                  -0.301           +0.563
hold WNS, fast (ns)                   +0.016           +0.051
power, typical (mW)                   274.59           274.60
sign-off, slack, electrical,
antenna and clocks (b):
setup, slow (ns)                      -0.884           +0.393
hold, fast (ns)                       +0.017           +0.043
worst capacitance (fF)                373.7            299.5
nets over the antenna ratio           3                0
clk port skew, slow (ns)              0.680            0.681
cells                                 22,839           22,877
cell area (um2)                       484,626          485,033
router markers                        0                0
====================================  ===============  ===============

(a) each over the limit only through antenna diodes on its net; sign-off
counts diodes as capacitance and not as fanout. (b) ``signoff run
signoff/grd_top.toml --only slack,electrical,antenna,clocks -j 4``, 79 s.

Sign-off's own words on the pending rows of slack, capacitance and antenna
are now "nothing fails under the pending row", so those rows can go. The
port skew at u_core_reset_sync.meta_reg stays open as before.

What is left or unchecked:

- The worst capacitance at sign-off is core_reset_n_reg/Q at 299.5 fF
  against 300, a scan connection that runs 1 mm along the north strip to
  the configuration synchronizer. The flow's extraction reads 268 fF, over
  the repair's 240 fF, but repair_design did not take it up.
- Setup reads 0.17 ns worse at sign-off than in the final stage (0.58 ns
  on top-final-4, on the enables' paths), so the flow's setup margin does
  not stand for sign-off's view.
- Flat timing (make check-flat-timing's sessions, run four and then two at
  a time, on the flow's extraction of both levels) fails hold at fast by
  0.005 ns in both modes, against -0.011 ns for flat-2. With sign-off's
  parasitics of the top the worst is 0.000 ns, from the input port
  smp_data[10] through a hold cell to u_smp_in.spill_data[10]_reg/D, whose
  input delay starts at a clock latency of 1.583 ns against 1.966 ns at the
  register. The ECO times the lanes by their views, where that path holds
  +0.051 ns or more. Setup there is +0.719 ns at slow, and the lanes'
  boundary paths hold +0.086 ns at worst.
- The GDS was not streamed again, so drc, lvs, routing and the rest of the
  sign-off run were not repeated on this database.
