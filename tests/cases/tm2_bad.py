"""Generates a small TopMetal2 layout with two TM2.bR faults, for check-tm2-spacing to reject.

Run by 'make check-tm2-spacing-selftest' as python3 tests/cases/tm2_bad.py FILE.gds. Two 10 um straps 4 um
apart over 100 um, and a 10 um strap with a 3 um line 4.5 um beside it over 80 um, are faults. Two 10 um
straps 4 um apart over 40 um, and two 3 um lines 3 um apart over 200 um, are not.
"""

import sys

import klayout.db as kdb

LINES_UM = [
    (0, 0, 100, 10), (0, 14, 100, 24),
    (200, 0, 240, 10), (200, 14, 240, 24),
    (300, 0, 500, 3), (300, 6, 500, 9),
    (0, 100, 80, 110), (0, 114.5, 80, 117.5),
]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("grd_top")
layer = layout.layer(134, 0)
for line in LINES_UM:
    top.shapes(layer).insert(kdb.DBox(*line))
layout.write(sys.argv[1])
