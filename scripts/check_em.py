import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]
BUCKET_UM = 20.0


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


def lef_limits(path):
    # DCCURRENTDENSITY AVERAGE of each layer: mA per um of width on metal, mA per cut on vias
    limits, kinds = {}, {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", Path(path).read_text(), re.S | re.M):
        kinds[name] = re.search(r"\bTYPE\s+(\w+)", body).group(1)
        entry = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if entry:
            if not re.fullmatch(r"\s*[\d.]+\s*", entry.group(1)):
                stop("the width table of DCCURRENTDENSITY on %s is not read by this check" % name)
            limits[name] = float(entry.group(1))
    return limits, kinds


def cut_between(order, kinds, first, second):
    low, high = sorted((order.index(first), order.index(second)))
    cuts = [name for name in order[low:high] if kinds[name] == "CUT"]
    return cuts[0] if len(cuts) == 1 else first + "-" + second


class Shapes:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, box):
        x0, y0, x1, y1 = box[:4]
        for bx in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for by in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[layer, bx, by].append(box)

    def at(self, layer, x, y):
        tolerance = 0.002
        return [box for box in self.buckets[layer, int(x // BUCKET_UM), int(y // BUCKET_UM)]
                if box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance]

    def across(self, layer, x0, y0, x1, y1):
        # shapes that meet the rectangle spanned by two points
        low_x, high_x, low_y, high_y = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        found = []
        for bx in range(int(low_x // BUCKET_UM), int(high_x // BUCKET_UM) + 1):
            for by in range(int(low_y // BUCKET_UM), int(high_y // BUCKET_UM) + 1):
                found += [box for box in self.buckets[layer, bx, by]
                          if box[0] <= high_x and low_x <= box[2] and box[1] <= high_y and low_y <= box[3]
                          and box not in found]
        return found


def net_shapes(block, net_name, cut_layers):
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    if net is None:
        stop("no net %s in the database" % net_name)
    wires, vias = Shapes(), Shapes()

    def um(box, x=0, y=0):
        return ((box.xMin() + x) / dbu, (box.yMin() + y) / dbu, (box.xMax() + x) / dbu, (box.yMax() + y) / dbu)

    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), um(box))
                continue
            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = defaultdict(int)
            for shape in via.getBoxes():
                layer = shape.getTechLayer().getName()
                if layer in cut_layers:
                    cuts[layer] += 1
                else:
                    wires.add(layer, um(shape, x, y))
            for layer, count in cuts.items():
                vias.add(layer, um(via.getBBox(), x, y) + (count,))

    # supply pins of cells and macros, where the solver ends its segments
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() in cut_layers:
                    continue
                low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                wires.add(box.getTechLayer().getName(), (min(low.x(), high.x()) / dbu, min(low.y(), high.y()) / dbu,
                                                         max(low.x(), high.x()) / dbu, max(low.y(), high.y()) / dbu))
    return wires, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("currents", nargs="+")
    args = parser.parse_args()
    limits, kinds = lef_limits(args.lef)
    cut_layers = [name for name, kind in kinds.items() if kind == "CUT"]
    if not Path(args.odb).exists():
        stop("missing database %s" % args.odb)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    failures = 0
    print("%-8s %-10s %9s %9s %9s %8s  %s" % ("net", "layer", "segments", "limit", "worst", "of limit", "at"))
    for path in args.currents:
        path = Path(path)
        if not path.exists() or path.stat().st_mtime < Path(args.odb).stat().st_mtime:
            stop("%s is missing or older than %s" % (path, args.odb))
        net = path.name.split(".")[0]
        wires, vias = net_shapes(block, net, cut_layers)
        worst = {}
        counts = defaultdict(int)
        unmatched = []
        with open(path) as stream:
            rows = csv.reader(stream)
            if [column.strip() for column in next(rows, [])] != COLUMNS:
                stop("%s does not have the columns %s" % (path, ", ".join(COLUMNS)))
            for row in rows:
                layer0, x0, y0, layer1, x1, y1 = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:6])
                amperes = abs(float(row[6]))
                if layer0 == layer1:
                    # width across the segment, from the narrowest shape that holds both of its ends
                    ends = wires.at(layer0, x1, y1)
                    across = [box[3] - box[1] if y0 == y1 else box[2] - box[0] if x0 == x1
                              else min(box[2] - box[0], box[3] - box[1])
                              for box in wires.at(layer0, x0, y0) if box in ends]
                    # a segment between two shapes of one pin gets the narrower side of either shape
                    if not across:
                        across = [min(box[2] - box[0], box[3] - box[1]) for box in wires.at(layer0, x0, y0) + ends]
                    layer, size, unit = layer0, min(across, default=0.0), "mA/um"
                else:
                    # the cut layer between the two metals, and the cuts of the via at that point
                    layer = cut_between(list(kinds), kinds, layer0, layer1)
                    found = vias.at(layer, x0, y0) or vias.at(layer, x1, y1)
                    # the solver may put a via's two nodes on its two layers' own grids, up to a few um apart:
                    # then the via between them, with the fewest cuts where several meet that span
                    if not found:
                        found = sorted(vias.across(layer, x0, y0, x1, y1), key=lambda box: box[4])
                    size, unit = (found[0][4] if found else 0), "mA/cut"
                limit = limits.get(layer, 0.0) * size
                if limit <= 0:
                    unmatched.append((layer, x0, y0))
                    continue
                ratio = 1000 * amperes / limit
                if layer not in worst or ratio > worst[layer][1]:
                    worst[layer] = (1000 * amperes / size, ratio, x0, y0, limits[layer], unit)
                counts[layer] += 1
        for layer in [name for name in kinds if name in worst]:
            density, ratio, x, y, limit, unit = worst[layer]
            print("%-8s %-10s %9d %9.3g %9.3g %7.1f%%  (%.2f, %.2f) %s" % (net, layer, counts[layer], limit, density,
                                                                         100 * ratio, x, y, unit))
            if ratio > 1:
                failures += 1
                print("FAIL %s on %s: %.3g %s at (%.2f, %.2f), over the limit of %g" % (net, layer, density, unit,
                                                                                      x, y, limit))
        if unmatched:
            failures += 1
            layer, x, y = unmatched[0]
            print("FAIL %s: %d segments match no shape of the database, first on %s at (%.2f, %.2f)"
                  % (net, len(unmatched), layer, x, y))
        if not worst:
            stop("%s holds no segment" % path)
    if failures:
        print("FAIL check-em: %d findings" % failures)
        sys.exit(1)
    print("PASS check-em: every segment within the DC current density limits of the technology LEF")


if __name__ == "__main__":
    main()
