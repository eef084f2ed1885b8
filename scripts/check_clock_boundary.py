import sys
from pathlib import Path

import odb

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PHYSICAL = ("fill", "decap", "antenna", "tap")


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


def clock_lines(path):
    if not path.exists():
        stop("missing report %s" % path)
    lines = [line.split() for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        stop("report %s is incomplete" % path)
    found = {words[1]: words[2:] for words in lines if words[0] == "clock"}
    for lane in LANES:
        if lane not in found or len(found[lane]) != 14 or "none" in found[lane]:
            stop("report %s has no clock figures of %s" % (path, lane))
    return found


def area(boxes):
    # union of rectangles on the grid of their own edges
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                total += (x1 - x0) * (y1 - y0)
    return total


def load(path):
    if not Path(path).exists():
        stop("missing database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def cell_areas(block, dbu):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        elif not any(word in master.getName() for word in PHYSICAL):
            cells += size
    return cells, macros


def main():
    reports, lane_db, top_db = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    corners = {corner: clock_lines(reports / ("top_func_%s.txt" % corner)) for corner in ("slow", "fast")}

    print("Clock arrival in func (ns, midway between early and late) at each lane's clock pin, at its boundary")
    print("registers and at the top's registers on the other end of those paths, with the skew of those paths")
    print("(capture minus launch)")
    print("%-8s %-6s %8s %23s %23s %17s %6s" % ("lane", "corner", "clk pin", "lane min/mean/max",
                                                 "top min/mean/max", "skew min/max", "pairs"))
    for lane in LANES:
        for corner, found in corners.items():
            figures = found[lane]
            print("%-8s %-6s %8s %23s %23s %17s %6s" % (lane, corner, figures[0], "/".join(figures[3:6]),
                                                         "/".join(figures[6:9]), figures[9] + "/" + figures[11],
                                                         figures[12] + "/" + figures[13]))

    # utilization: cells over the area they are placed in
    block, dbu = load(lane_db)
    cells, macros = cell_areas(block, dbu)
    core = area([box_um(block.getCoreArea(), dbu)])
    print("")
    print("%-20s %12s %12s %12s %12s" % ("level", "cells um2", "macros um2", "area um2", "utilization"))
    print("%-20s %12.0f %12.0f %12.0f %11.1f%%" % ("grd_lane (cells)", cells, 0, core - macros,
                                                  100 * cells / (core - macros)))
    print("%-20s %12.0f %12.0f %12.0f %11.1f%%" % ("grd_lane (all)", cells, macros, core,
                                                  100 * (cells + macros) / core))

    # the top's logic sits in the core outside the lanes and the plain channels
    block, dbu = load(top_db)
    cells, _ = cell_areas(block, dbu)
    core = area([box_um(block.getCoreArea(), dbu)])
    lanes = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(lanes) != len(LANES):
        stop("the top holds %d lanes" % len(lanes))
    blocked = lanes + [box_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    logic = core - area(blocked)
    print("%-20s %12.0f %12.0f %12.0f %11.1f%%" % ("grd_top logic", cells, 0, logic, 100 * cells / logic))
    print("PASS check-clock-boundary: figures above")


if __name__ == "__main__":
    main()
