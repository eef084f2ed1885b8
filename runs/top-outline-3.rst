top-outline-3
=============

Third outline tried against the die area goal, and the one kept. The spine
is sized for 400 signals at the busiest cut, the structural cut of about 325
with room for the local nets that the output buffer's read selects still
bring, and the output buffer and the grid output register are fenced in the
north strip as in top-outline-2. Spine 284.16 um, die 3,145.92 x 3,114.72 um
(9,798,660 um2), 1.8% below the outline of top-place-6 (9,975,073 um2).
Four threads, ``make grd_top-grt grd_top_SPINE_SIGNALS=400
grd_top_STRIP_FENCE=...``, on the flow of commit "Port registers: the leaf
under the register's clock gate nearest the mean ...".

Global routing ended without overflow in 64 s, with no round of overflow
removal:

::

   Metal2          119828         46270           38.61%             0 /  0 /  0
   Metal3          208238         75869           36.43%             0 /  0 /  0
   Metal4          315018        115889           36.79%             0 /  0 /  0
   Metal5          352265         32668            9.27%             0 /  0 /  0
   TopMetal1          48938         10753           21.97%             0 /  0 /  0

======================  =========  =====  =============  =======  =====  =====
Cut                     broadcast  drain  configuration  control  local  total
======================  =========  =====  =============  =======  =====  =====
below the north strip   99         38     70             18       183    408
north lanes, middle     87         94     84             14       137    416
channel                 0          141    71             16       96     324
south lanes, middle     0          142    8              11       0      161
======================  =========  =====  =============  =======  =====  =====

=====================  ==============  ==============  ==============  ==============
Figure                 top-outline-1   top-outline-2   top-outline-4   top-outline-3
=====================  ==============  ==============  ==============  ==============
spine (um)             117.6           230.9           255.8           284.2
die (um2)              9,279,835       9,632,708       9,710,451       9,798,660
output buffer fenced   no              yes             yes             yes
clock tree setup (ns)  not reached     -1.685          -2.684          +0.154
overflow               not reached     12,939          436             0
global route setup     not reached     not reached     not reached     +0.063
global route hold      not reached     not reached     not reached     +0.138
=====================  ==============  ==============  ==============  ==============

The goal of 9,280,000 um2 is not met. What limits the die is the cut
against the routing resource per um of spine: global routing keeps about
2.9 vertical tracks a um, and the spine's own stations and staging FIFOs
take their share of them, so the 408 to 416 signals at the busiest cuts
need about 280 um. Reducing the cut further needs the architecture to
change (for example the configuration words carried on the idle broadcast
wires), which was not done.
