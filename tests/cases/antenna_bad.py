"""Generates three small layouts for the self-test of check-antenna-gds.

Run by 'make check-antenna-gds-selftest' as python3 tests/cases/antenna_bad.py FOLDER. Each layout is a cell
grd_top that holds one instance of a cell grd_lane with a single gate (0.2 um2 of GatPoly over Activ) and the
gate's contact and via stack up to a Metal3 pad, as a hardened block's input pin. In grd_top a Metal3 line of
0.2 x 250 um joins that pad, so the cumulative ratio at Metal3 is about 251 against the limit of 200.

  no_diode.gds    no diode on the net: a fault at Metal3 and above
  late_diode.gds  a diode in grd_top that only Metal4 joins to the line: still a fault at Metal3, since a
                  diode counts only from the metal that joins it
  diode.gds       the same diode joined on Metal1 beside the gate: no fault
"""

import os
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0))


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """A contact and vias from Activ or GatPoly at (x, y) up to the metal named by top, each with its pads."""
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    order = [(METAL1, VIA1), (METAL2, VIA2), (METAL3, VIA3), (METAL4, None)]
    for metal, via in order:
        box(cell, layout, metal, x - 0.3, y - 0.3, x + 0.3, y + 0.3)
        if metal == top:
            return
        box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def diode(cell, layout, x, y, top):
    """An n-type diffusion of 1 um2 (no gate over it) with a contact and a stack up to the metal top."""
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    stack(cell, layout, x, y, top)


def make(path, kind):
    layout = kdb.Layout()
    layout.dbu = 0.001
    lane = layout.create_cell("grd_lane")
    # the gate: Activ 2 x 1 um crossed by a GatPoly line 0.2 um wide, which runs on to a contact pad
    box(lane, layout, ACTIV, 0, 0, 2, 1)
    box(lane, layout, GATPOLY, 0.9, -0.3, 1.1, 2.2)
    box(lane, layout, GATPOLY, 0.7, 2.2, 1.3, 2.8)
    stack(lane, layout, 1.0, 2.5, METAL3)
    if kind == "diode":
        # the diode beside the gate, joined to the gate's Metal1 pad on Metal1
        diode(lane, layout, 4.0, 2.5, METAL1)
        box(lane, layout, METAL1, 1.0, 2.3, 4.0, 2.7)
    top = layout.create_cell("grd_top")
    top.insert(kdb.DCellInstArray(lane.cell_index(), kdb.DTrans(0, 0)))
    box(top, layout, METAL3, 0.9, 2.4, 250.9, 2.6)
    if kind == "late_diode":
        # a diode at the far end of the line, which reaches it only through Metal4
        diode(top, layout, 260.0, 2.5, METAL4)
        stack_x = 250.5
        box(top, layout, VIA3, stack_x - 0.095, 2.405, stack_x + 0.095, 2.595)
        box(top, layout, METAL4, stack_x - 0.3, 2.2, 260.3, 2.8)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    for kind in ("no_diode", "late_diode", "diode"):
        make(os.path.join(folder, kind + ".gds"), kind)


main()
