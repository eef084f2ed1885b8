"""Feed points of the top's supplies for the sign-off's static drop: both ends of every TopMetal2 strap
that crosses the die, at the west and east edges of the core, where a chip's ring or grid meets the block's
straps.

Run with openroad -python: flow/power_sources.py DATABASE. It prints the sources.NET lines of the [power]
table of signoff/grd_top.toml, which are committed as this script writes them.
"""

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit("power sources: no net %s" % name)
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "TopMetal2":
                continue
            if box.getDX() < die.dx() // 2:
                continue
            y = (box.yMin() + box.yMax()) / 2 / dbu
            # a point 1 um inside each end of the strap
            points.append((box.xMin() / dbu + 1.0, y))
            points.append((box.xMax() / dbu - 1.0, y))
    if not points:
        sys.exit("power sources: no TopMetal2 strap across the die on %s" % name)
    points.sort(key=lambda p: (p[1], p[0]))
    text = ", ".join('["TopMetal2", %.2f, %.2f]' % p for p in points)
    print("sources.%s = [%s]" % (name, text))
    print("# %s: %d feed points on %d straps" % (name, len(points), len(points) // 2), file=sys.stderr)
