import os
import sys

import odb

source, target = sys.argv[1:3]
if not os.path.exists(source):
    sys.exit("FAIL missing %s" % source)
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def line(layer, box, x=0, y=0):
    return "%s %.3f %.3f %.3f %.3f\n" % (layer, (box.xMin() + x) / dbu, (box.yMin() + y) / dbu,
                                         (box.xMax() + x) / dbu, (box.yMax() + y) / dbu)


def via_lines(box):
    via = box.getTechVia() or box.getBlockVia()
    x, y = box.getViaXY()
    return [line(shape.getTechLayer().getName(), shape, x, y) for shape in via.getBoxes()]


# straps, rings, their vias and supply pins; signals never use TopMetal2
lines = []
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            lines += via_lines(box) if box.isVia() else [line(box.getTechLayer().getName(), box)]
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        lines += [line(box.getTechLayer().getName(), box) for box in pin.getBoxes()]
lines = [text for text in lines if text.startswith("TopMetal2 ")]
if not lines:
    sys.exit("FAIL %s has no TopMetal2 shapes" % source)
with open(target, "w") as stream:
    stream.writelines(lines)
print("%d TopMetal2 shapes from %s" % (len(lines), source))
