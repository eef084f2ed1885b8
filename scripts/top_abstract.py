import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
layers = [layer for layer in block.getDataBase().getTech().getLayers() if layer.getType() == "ROUTING"]


def um(value):
    return ("%.4f" % (value / dbu)).rstrip("0").rstrip(".")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# A pin opening is the pin's shape with the layer's minimum spacing around it, so that a wire of the pin's
# width that ends on the pin keeps its spacing to the obstruction. The supply straps end at the core edge and
# the chip extends them over the core margin, so a supply pin's opening runs along its length to the die edge
# at both ends.
def opening(box, clearance, supply):
    x0, y0, x1, y1 = box
    if supply and x1 - x0 >= y1 - y0:
        x0, x1 = die.xMin(), die.xMax()
    elif supply:
        y0, y1 = die.yMin(), die.yMax()
    return (max(x0 - clearance, die.xMin()), max(y0 - clearance, die.yMin()),
            min(x1 + clearance, die.xMax()), min(y1 + clearance, die.yMax()))


openings = defaultdict(list)
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            hole = opening(shape, layer.getSpacing(), bterm.getSigType() in ("POWER", "GROUND"))
            if not (hole[0] == die.xMin() or hole[1] == die.yMin() or hole[2] == die.xMax()
                    or hole[3] == die.yMax()):
                sys.exit("top abstract: pin %s on %s at (%s, %s) does not reach the die edge"
                         % (bterm.getName(), layer.getName(), um(shape[0]), um(shape[1])))
            openings[layer.getName()].append((hole, bterm.getName(), bterm.getNet().getName()))

# shapes of the layout by layer and owner
shapes = defaultdict(list)


def add_via(owner, via, x, y):
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            shapes[box.getTechLayer().getName()].append(
                ((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()), owner))


for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                add_via(net.getName(), via, *box.getViaXY())
            else:
                shapes[box.getTechLayer().getName()].append(
                    ((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName()))
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                add_via(net.getName(), shape.getTechVia() or shape.getVia(), *shape.getViaXY())
            else:
                shapes[shape.getTechLayer().getName()].append(
                    ((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), net.getName()))

master_layers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() not in master_layers:
        used = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                used |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        master_layers[master.getName()] = used
    box = inst.getBBox()
    for name in master_layers[master.getName()]:
        shapes[name].append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), "instance " + inst.getName()))

for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    shapes[box.getTechLayer().getName()].append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), "obstruction"))

# an opening must hold nothing but its own pin's net
for name, holes in openings.items():
    for hole, pin, owner in holes:
        for shape, other in shapes[name]:
            if other != owner and overlaps(hole, shape):
                sys.exit("top abstract: the opening of pin %s on %s at (%s, %s) overlaps %s at (%s, %s)"
                         % (pin, name, um(hole[0]), um(hole[1]), other, um(shape[0]), um(shape[1])))


# die less the openings, in rectangles: bands across one axis, each band's free spans on the other, spans
# that repeat in the next band merged into one rectangle. Both axes are tried and the shorter list is kept.
def cover(holes, flip):
    bounds = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    if flip:
        bounds = (bounds[1], bounds[0], bounds[3], bounds[2])
        holes = [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes]
    cuts = sorted({bounds[1], bounds[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    done, running = [], {}
    for low, high in zip(cuts, cuts[1:]):
        spans, x = [], bounds[0]
        for x0, _, x1, _ in sorted(hole for hole in holes if hole[1] <= low and hole[3] >= high):
            if x0 > x:
                spans.append((x, x0))
            x = max(x, x1)
        if x < bounds[2]:
            spans.append((x, bounds[2]))
        following = {}
        for span in spans:
            following[span] = running.pop(span, low)
        done += [(span[0], start, span[1], low) for span, start in running.items()]
        running = following
    done += [(span[0], start, span[1], cuts[-1]) for span, start in running.items()]
    if flip:
        done = [(y0, x0, y1, x1) for x0, y0, x1, y1 in done]
    return sorted(done, key=lambda box: (box[1], box[0]))


lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
         "    DATABASE MICRONS %d ;" % dbu, "END UNITS", "", "MACRO " + block.getName(),
         "  FOREIGN %s 0 0 ;" % block.getName(), "  CLASS BLOCK ;",
         "  SIZE %s BY %s ;" % (um(die.dx()), um(die.dy()))]

uses = {"POWER": "POWER", "GROUND": "GROUND", "CLOCK": "CLOCK", "ANALOG": "ANALOG"}
for bterm in block.getBTerms():
    lines += ["  PIN " + bterm.getName(), "    DIRECTION %s ;" % bterm.getIoType(),
              "    USE %s ;" % uses.get(bterm.getSigType(), "SIGNAL")]
    for bpin in bterm.getBPins():
        lines.append("    PORT")
        for layer in layers:
            boxes = [box for box in bpin.getBoxes() if box.getTechLayer().getName() == layer.getName()]
            if boxes:
                lines.append("      LAYER %s ;" % layer.getName())
                lines += ["        RECT  %s %s %s %s ;" % (um(box.xMin() - die.xMin()), um(box.yMin() - die.yMin()),
                                                           um(box.xMax() - die.xMin()), um(box.yMax() - die.yMin()))
                          for box in boxes]
        lines.append("    END")
    lines.append("  END " + bterm.getName())

lines.append("  OBS")
for layer in layers:
    holes = [hole for hole, _, _ in openings[layer.getName()]]
    boxes = min(cover(holes, False), cover(holes, True), key=len)
    lines.append("    LAYER %s ;" % layer.getName())
    lines += ["     RECT  %s %s %s %s ;" % (um(x0 - die.xMin()), um(y0 - die.yMin()), um(x1 - die.xMin()),
                                             um(y1 - die.yMin())) for x0, y0, x1, y1 in boxes]
    print("%s: %d pin openings, obstruction in %d rectangles" % (layer.getName(), len(holes), len(boxes)))
lines += ["  END", "END " + block.getName(), "END LIBRARY", ""]

with open(target, "w") as out:
    out.write("\n".join(lines))
