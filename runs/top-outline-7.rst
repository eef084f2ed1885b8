top-outline-7
=============

Directions A and B on the release's strip floorplan at 9.28 mm2: the north
strip of 102.06 um, the spine set to 117.6 um (die 2,979.36 x 3,114.72 um,
9,279,872 um2) and the RTL under rtl/next. Eight threads, ``make
grd_top-grt grd_top_RTL=next grd_top_SPINE_WIDTH=117.6`` on commit "rtl/next:
the output buffer at 11 entries ...", with the release-2 lane's views.

Placement legalized, where top-outline-1 (the same outline on the release
RTL) had failed: 298,097 um2 of cells after placement, and after the clock
tree and its repairs 16,254 cells and 444,140 um2, with 1,862 clock buffers.
The tree spread over 2.88 ns at slow (4.23 to 7.11 ns) and setup read
-1.770 ns. The cuts after the tree (busiest 530) are about 1.56 times the
340 tracks that a 117.6 um spine keeps:

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
below the north strip   116        76     12             48       245    497
north lanes, middle     171        136    46             19       158    530
channel                 120        137    41             26       13     337
south lanes, middle     85         145    37             15       23     305
======================  =========  =====  =============  =======  =====  =====

Global routing ran 50 rounds of overflow removal (58 minutes) and ended
far from a route:

::

   Metal2           73132        110692          151.36%             2 /  9 / 58953
   Metal3          154768        170052          109.88%            11 /  3 / 50863
   Total           662246        583974           88.18%            25 / 34 / 164736
   [INFO GRT-0018] Total wirelength: 5555361 um

As estimated (doc/plan.rst, Towards the die area goal), A and B make the
strip and spine large enough for the cells, but not the spine for its cut.

=====================  ==============  ==============
Figure                 top-outline-1   top-outline-7
=====================  ==============  ==============
RTL                    release         rtl/next
spine (um)             117.6           117.6
placement              failed          298,097 um2
setup after the tree   not reached     -1.770
busiest cut            not counted     530
global route overflow  not reached     164,736
=====================  ==============  ==============
