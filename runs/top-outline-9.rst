top-outline-9
=============

The area RTL (then under rtl/next) on the release's outline: north strip of
102.06 um, spine of 284.16 um for 400 signals, die 3,145.92 x 3,114.72 um
(9,798,660 um2). Eight threads, ``make grd_top-grt grd_top_RTL=next`` on
commit "Global route at the top: clock nets held from repair_design ...",
with the release-2 lane's views and the blanket diodes at the lanes' pins
still in place. This run decided the switch of the default RTL.

Global routing ended without overflow, and setup and hold held at global
route:

::

   Total          1088869        224132           20.58%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1980748 um
   clock nets held from repair: 1290
   [INFO RSZ-0046] Found 126 endpoints with hold violations.

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
below the north strip   107        0      10             16       237    370
north lanes, middle     154        75     12             34       114    389
channel                 98         132    5              19       36     290
south lanes, middle     1          135    8              16       2      162
======================  =========  =====  =============  =======  =====  =====

The busiest cut fell from 408 to 416 (top-outline-3) to 389, mostly by the
configuration group (70 to 84 before, 5 to 12 now).

======================  ===================  =================
Kind (after the route)  release-2 (final)    top-outline-9 (GRT)
======================  ===================  =================
flip-flops              4,345, 276,046 um2   3,563, 226,277 um2
clock tree              1,609, 60,726 um2    1,251, 50,065 um2
hold buffers            1,803, 29,433 um2    1,143, 18,665 um2
repeaters               3,812, 29,513 um2    2,813, 22,299 um2
logic                   5,451, 54,534 um2    3,953, 41,354 um2
antenna diodes          1,797, 9,781 um2     1,296, 7,054 um2
all top cells           466,890 um2          about 371,500 um2
setup at global route   +0.063 (outline-3)   +0.324 ns
hold at global route    +0.138 (outline-3)   +0.136 ns
======================  ===================  =================

The release-2 figures are of the final layout after the ECO, so the
comparison is not of one stage. The detailed route and sign-off of this
RTL on this outline are in the release run.
