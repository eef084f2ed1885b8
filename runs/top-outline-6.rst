top-outline-6
=============

Directions A, B and C together on the 9.28 mm2 outline: the strip-less
spine of top-outline-5 (195.36 um, die 9,279,399 um2) with the RTL under
rtl/next, whose output buffer holds 11 entries of data alone and whose
configuration rides on the sample broadcast. Eight threads, ``make
grd_top-grt grd_top_RTL=next grd_top_FLOORPLAN=spine`` on commit "rtl/next:
the output buffer at 11 entries ...", with the release-2 lane's views.

The smaller RTL placed and survived the clock tree, where top-outline-5 had
not: 294,637 um2 of cells after placement (364,097 before), and after the
tree and its repairs 13,315 cells and 362,715 um2 with 1,041 clock buffers
(1,538 in release-2's final layout), setup -0.742 ns at slow and hold
+0.117 ns at fast. The north half of the spine still held 86.1% of its area
in cells against 36.7% in the south half, and the output buffer's entries
filled the spine from the north station down through the channel
(runs/top-outline-6.png). The cuts after the tree:

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
above the north pins    111        0      13             16       348    488
north lanes, middle     152        3      34             27       229    445
channel                 129        178    4              28       106    445
south lanes, middle     0          136    8              15       0      159
======================  =========  =====  =============  =======  =====  =====

The configuration group is now only the few nets that reach configuration
registers through logic. The local nets of the units that do not fit the
north half took its place. Global routing did not converge in 50 rounds of
overflow removal:

::

   Metal2           73025         85326          116.84%             2 /  9 / 35622
   Metal3          151267        138161           91.34%            12 /  2 / 35155
   Total           654486        436199           66.65%            22 / 35 / 85550
   [INFO GRT-0018] Total wirelength: 4157784 um

The station fences of this run were regions without a placement group,
which global placement does not read, so the stations sat where the
placer put them. Fences as groups were tried afterwards on the strip
floorplan (top-outline-8).

=====================  ==============  ==============
Figure                 top-outline-5   top-outline-6
=====================  ==============  ==============
RTL                    release         rtl/next
cells after the tree   not reached     362,715 um2
clock buffers          not reached     1,041
setup after the tree   -12.093         -0.742
north half of spine    74.4% placed    86.1%
busiest cut            567             488
global route overflow  not reached     85,550
=====================  ==============  ==============
