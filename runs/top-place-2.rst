top-place-2
===========

The top at STAGE_DEPTH 2, with the spine sized from the 402 signals that
top-place-1 counted at its busiest cut. It was run from a clean checkout, as
CI runs it, with the lane views from lane-place-3 and THREADS=4 to 6.

The outline gave a spine of 138.7 um (cut 138.3 um, logic 117.0 um), with
403 tracks at the cut, and a die of 3000.48 x 3114.72 um. The top placed
17,704 cells of its own (4,348 tie cells), against 21,962 at depth 4.

Detailed placement failed first:

::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire12643
   [ERROR DPL-0036] Detailed placement failed.

wire12643 is a repeater that repair_design put on the straight line between
a buffer in the south half of the spine (1434, 1101) and one in the north
strip (312, 3006). That line crosses u_lane0, and the repeater landed at
(1177, 1550), inside the lane, 250 um from the spine, beyond the legalizer's
default reach. The legal move now allows a lane's width.

The placement then met legality but showed two long paths:

::

   clearing[3]_reg -> ... -> response_data[7]_reg      slack -1.108
   smp_valid (in) -> ... -> u_smp_in.spill_valid_reg    slack -1.077

The first is the lane state (clearing and busy flags) from the south pair
station, through the idle test, to the read response beside the APB, across
the die in one cycle. grd_cfg_cdc now registers IDLE, CLEARING and LANE_BUSY
beside the handshake and decides one cycle later on that copy, as the
interface specification's Configuration handshake section now states. The
second had only been buffered for slew: the placement stage had no setup
repair. A setup repair with scan_en held at 0, as in func, now follows
legalization. An unheld scan_en made the repair chase the scan enable's
paths to every SCE pin (WNS -7.3 ns at 4,315 endpoints) and leave the
functional ones.

=============================  ==========  ==========
Figure                         before      after
=============================  ==========  ==========
setup WNS, slow, ideal clocks  -1.108 ns   +0.377 ns
setup TNS                      -2.737 ns   0.000 ns
hold WNS                       +0.089 ns   +0.097 ns
cells placed                   17,721      17,704
utilization with the lanes     96.0%       95.9%
=============================  ==========  ==========

The lane placement is unchanged by the repair (WNS +0.890 ns).
