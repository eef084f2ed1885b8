top-outline-4
=============

An outline between top-outline-2 and top-outline-3: the spine sized for 360
signals (255.8 um), the output buffer fenced, die 3,117.60 x 3,114.72 um
(9,710,451 um2). The clock tree read -2.684 ns of setup at slow, and global
routing ran all 50 rounds of overflow removal (10 minutes) and stopped with
436 overflows, most of them on Metal3 and Metal5 beside the north stations:

::

   Metal2          112436         54421           48.40%             0 /  1 / 69
   Metal3          197733         92848           46.96%             2 /  0 / 184
   Metal4          294654        124405           42.22%             1 /  2 / 46
   Metal5          334775         64256           19.19%             3 /  0 / 137
   [ERROR GRT-0116] Global routing finished with congestion.

The outline of top-outline-3 is kept.
