repeat-1
========

Where release 4.2's top stops repeating. A clean rebuild of release 4.2 on
a machine of 8 cores gave the release's lane but another base top: 15,467
cells at the global route stage (383,922 um2, setup +0.239 ns, hold +0.125
ns) against the release's 15,493 (384,419 um2, +0.277 ns, +0.141 ns), and
from there another routed and final top. The stages were run again here
from run release-4.2's databases (commit 13e9ab8), each in a clone of its
own with a copy of that run's build folder, and their databases compared
byte for byte with the release's.

Global route of the top
-----------------------

``make build/grd_top/5_3_grt.odb`` from release-4.2's clock tree database,
at the level's 8 threads: once with all 15 cores, once under ``taskset -c
0-7`` (8 cores), once under ``taskset -c 0-1`` (2 cores), and once in a
folder with a longer path. All four databases were equal to release-4.2's
byte for byte: the stage repeats from equal inputs.

The lane from global route to its views
---------------------------------------

``taskset -c 0-7 make -j2 views`` from release-4.2's lane clock tree
database (8 cores, both lane view corners and the routed lane built in the
run). The lane's final DEF, its LEF and its three Liberty views were equal
to release-4.2's; the route stage's database was not equal byte for byte.
Of release-4.2 and the development run of commit 8fbcec9, which had equal
DEF, the route databases differed only in the wire records of two nets
(_00000_, _00001_) that had swapped places, which no view reads.

The top from global placement to global route
---------------------------------------------

``taskset -c 8-14 make build/grd_top/5_3_grt.odb`` from release-4.2's top
floorplan (7 cores, 8 threads). Global placement, tie cells, placement and
scan stitching came out equal to release-4.2's byte for byte. The clock
tree database did not, and the global route stage that followed it gave the
second machine's figures exactly:

=========================  ===========  ============
Global route stage         release-4.2  this run
=========================  ===========  ============
cells                      15,493       15,467
cell area (um2)            384,419      383,922
setup, slow (ns)           +0.277       +0.239
hold, fast (ns)            +0.141       +0.125
=========================  ===========  ============

The clock tree stage (flow/cts.tcl) was then run twice more from the same
scan database, with a DEF written after each of its eleven steps up to and
including the hold repair: once under ``taskset -c 8-14`` and once with all
cores. The eleven pairs of DEFs were equal. The final databases were not,
and neither was either of them equal to release-4.2's: each pair differed
in the orientation of one of the tree's delay buffers, and in nothing else.

==================  ===========  ==================  ==================
Cell                release-4.2  7 cores             15 cores
==================  ===========  ==================  ==================
delaybuf_116_clk    S            FS                  S
delaybuf_119_clk    FN           N                   FN
==================  ===========  ==================  ==================

The last steps of the stage are the detailed placement, which places cells
only in a row's own orientation, and optimize_mirroring, which mirrors a
cell where that shortens its nets (6,469 cells in release-4.2, 6,468 in
both runs here). Its choice for these two buffers, a chain of sg13g2_buf_16
on one vertical line, changes from run to run with equal inputs. Release
4.1's top, whose views and placement differ, repeated between the two
machines; release 4.2's top reached a cell whose choice does not repeat.

The flow places no cell by optimize_mirroring since commit ed85719 (at the
clock tree stage and at placement, where the same command ran). Run
antenna-5 (commit 633367d, 15 cores) and a rebuild of the same commit
under ``taskset -c 8-14`` (7 cores, ``make -j2 top-final``) beside it gave
equal files byte for byte at every stage of the lane and the top (34
databases, DEFs and netlists, the routed databases among them); their
SPEF and GDS differ only in the dates that their writers put in them. No
build on another machine was made.
