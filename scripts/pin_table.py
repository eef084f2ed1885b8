import json
import os
import sys

import odb

SUPPLIES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def um(value):
    return "{:,.2f}".format(value)


def table(title, header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [".. table:: " + title, "", rule]
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines + [""]


def pitch_of(centres):
    steps = sorted({round(abs(b - a), 3) for a, b in zip(centres, centres[1:])})
    if not steps:
        return "no pitch"
    if len(steps) == 1:
        return "a pitch of %s um" % um(steps[0])
    return "pitches of %s to %s um" % (um(steps[0]), um(steps[-1]))


def main():
    database, target = sys.argv[1:3]
    if not os.path.isfile(database):
        fail("missing database %s" % database)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = [v / dbu for v in (block.getDieArea().xMin(), block.getDieArea().yMin(),
                             block.getDieArea().xMax(), block.getDieArea().yMax())]
    core = [v / dbu for v in (block.getCoreArea().xMin(), block.getCoreArea().yMin(),
                              block.getCoreArea().xMax(), block.getCoreArea().yMax())]

    # lanes, spine, strip and channel from the lanes' places
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "grd_lane"),
                   key=lambda inst: inst.getName())
    if len(lanes) != 4:
        fail("%d grd_lane instances in %s" % (len(lanes), database))
    boxes = {inst.getName(): [v / dbu for v in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                                inst.getBBox().xMax(), inst.getBBox().yMax())] for inst in lanes}
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    west = [b for b in boxes.values() if b[0] + b[2] < 2 * middle_x]
    east = [b for b in boxes.values() if b[0] + b[2] > 2 * middle_x]
    north = [b for b in boxes.values() if b[1] + b[3] > 2 * middle_y]
    south = [b for b in boxes.values() if b[1] + b[3] < 2 * middle_y]
    if not (len(west) == len(east) == len(north) == len(south) == 2):
        fail("the lanes are not two by two around the die's middle")
    spine = (max(b[2] for b in west), min(b[0] for b in east))
    strip = (max(b[3] for b in north), core[3])
    channel = (max(b[3] for b in south), min(b[1] for b in north))
    lane = boxes[lanes[0].getName()]

    # pins by edge
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLIES:
            continue
        shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(shapes) != 1:
            fail("port %s has %d pin shapes" % (bterm.getName(), len(shapes)))
        box = shapes[0]
        pins.append((bterm.getName(), DIRECTIONS[bterm.getIoType()], box.getTechLayer().getName(),
                     [v / dbu for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
    north_pins = sorted((p for p in pins if abs(p[3][3] - die[3]) < 0.005), key=lambda p: p[3][0])
    west_pins = sorted((p for p in pins if abs(p[3][0] - die[0]) < 0.005), key=lambda p: -p[3][1])
    others = sorted(set(p[0] for p in pins) - set(p[0] for p in north_pins + west_pins))
    if others:
        fail("%d pins on neither the north nor the west edge, first %s" % (len(others), others[0]))
    north_x = [(p[3][0] + p[3][2]) / 2 for p in north_pins]
    west_y = [(p[3][1] + p[3][3]) / 2 for p in west_pins]
    shapes = sorted({(round(p[3][2] - p[3][0], 3), round(p[3][3] - p[3][1], 3)) for p in north_pins})
    layers = {side: sorted({p[2] for p in group}) for side, group in (("north", north_pins), ("west", west_pins))}

    # TopMetal2 straps across the die
    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            fail("no net %s" % name)
        found = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "TopMetal2" or box.getDX() < (die[2] - die[0]) * dbu / 2:
                    continue
                found.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
        if not found:
            fail("no TopMetal2 strap across the die on %s" % name)
        straps[name] = sorted(found, key=lambda b: b[1])
    all_straps = sorted(straps["VDD"] + straps["VSS"], key=lambda b: b[1])
    widths = sorted({round(b[3] - b[1], 3) for b in all_straps})
    centres = {name: [(b[1] + b[3]) / 2 for b in found] for name, found in straps.items()}
    spans = sorted({(b[0], b[2]) for b in all_straps})
    pair_gaps = sorted({round(b[1] - a[3], 3) for a, b in zip(all_straps, all_straps[1:])})
    steps = sorted({round(b - a, 3) for a, b in zip(centres["VDD"], centres["VDD"][1:])})
    regular = steps[0]
    holes = [(a, b) for a, b in zip(centres["VDD"], centres["VDD"][1:]) if b - a > 1.5 * regular]

    # scan chains of the same build
    chains_file = os.path.join(os.path.dirname(database), "scan_chains.json")
    if not os.path.isfile(chains_file):
        fail("missing %s" % chains_file)
    chains = json.load(open(chains_file))["chains"]

    # clock latency of the same stage, as its summary gives it
    stage = os.path.splitext(os.path.basename(database))[0]
    summary_file = os.path.join(os.path.dirname(database), "reports", stage + "_summary.txt")
    if not os.path.isfile(summary_file):
        fail("missing %s" % summary_file)
    summary = {words[0]: words[1:] for words in (line.split() for line in open(summary_file)) if words}
    latency = {}
    for clock in ("clk", "pclk"):
        figures = []
        for corner, label in (("slow", "slow"), ("typ", "typical"), ("fast", "fast")):
            key = "clock_%s_%s_latency_ns" % (clock, corner)
            if key not in summary:
                fail("%s has no %s" % (summary_file, key))
            low, mean, high = summary[key]
            figures.append("%s ns at %s (%s to %s)" % (mean, label, low, high))
        latency[clock] = ", ".join(figures)

    out = [".. generated by make integration-doc (scripts/pin_table.py) from %s, do not edit" % database, ""]

    def define(name, text):
        out.append(".. |%s| replace:: %s" % (name, text))

    define("die", "%s x %s um" % (um(die[2] - die[0]), um(die[3] - die[1])))
    define("die_area", "%.3f mm2" % ((die[2] - die[0]) * (die[3] - die[1]) / 1e6))
    define("core", "(%s, %s) to (%s, %s) um" % tuple(um(v) for v in core))
    if abs((core[1] - die[1]) - (die[3] - core[3])) < 0.005:
        define("margin", "%s um on the west and east edges and %s um on the south and north edges"
               % (um(core[0] - die[0]), um(core[1] - die[1])))
    else:
        define("margin", "%s um on the west and east edges, %s um on the south edge and %s um on the north edge"
               % (um(core[0] - die[0]), um(core[1] - die[1]), um(die[3] - core[3])))
    define("lane_size", "%s x %s um" % (um(lane[2] - lane[0]), um(lane[3] - lane[1])))
    define("spine", "x = %s to %s um, %s um wide" % (um(spine[0]), um(spine[1]), um(spine[1] - spine[0])))
    define("strip", "y = %s to %s um, %s um high" % (um(strip[0]), um(strip[1]), um(strip[1] - strip[0])))
    define("channel", "y = %s to %s um, %s um high" % (um(channel[0]), um(channel[1]), um(channel[1] - channel[0])))
    define("north_pins", "%d pins on %s, centred from x = %s to %s um at %s" % (
        len(north_pins), " and ".join(layers["north"]), um(north_x[0]), um(north_x[-1]), pitch_of(north_x)))
    define("west_pins", "%d pins on %s, centred from y = %s down to %s um at %s" % (
        len(west_pins), " and ".join(layers["west"]), um(west_y[0]), um(west_y[-1]), pitch_of(west_y)))
    define("pin_shape", " or ".join("%s x %s um" % (um(w), um(h)) for w, h in shapes))
    define("straps", "%d VDD and %d VSS straps on TopMetal2, %s um wide" % (
        len(straps["VDD"]), len(straps["VSS"]), " or ".join(um(w) for w in widths)))
    define("strap_span", " and ".join("x = %s to %s um" % (um(a), um(b)) for a, b in spans))
    define("strap_pitch", "%s um" % um(regular))
    define("strap_spacing", "%s um" % um(pair_gaps[0]))
    define("strap_first", "VDD at y = %s um and VSS at y = %s um" % (um(centres["VDD"][0]), um(centres["VSS"][0])))
    define("strap_last", "VDD at y = %s um and VSS at y = %s um" % (um(centres["VDD"][-1]), um(centres["VSS"][-1])))
    if holes:
        define("strap_holes", "The pitch is broken %s." % " and ".join(
            "between y = %s and %s um" % (um(a), um(b)) for a, b in holes))
    else:
        define("strap_holes", "The pitch is unbroken over the die.")
    define("clk_latency", latency["clk"])
    define("pclk_latency", latency["pclk"])
    define("feed_points", "%d on VDD and %d on VSS" % (2 * len(straps["VDD"]), 2 * len(straps["VSS"])))
    out.append("")

    out.append(".. part lanes")
    out.append("")
    rows = [(inst.getName(), inst.getOrient(), "(%s, %s)" % (um(boxes[inst.getName()][0]), um(boxes[inst.getName()][1])),
             "(%s, %s)" % (um(boxes[inst.getName()][2]), um(boxes[inst.getName()][3]))) for inst in lanes]
    out += table("Lane instances as placed", ["Instance", "Orientation", "Lower left (um)", "Upper right (um)"], rows)

    out.append(".. part north pins")
    out.append("")
    rows = [(name, direction, layer, um(x)) for (name, direction, layer, _), x in zip(north_pins, north_x)]
    out += table("North pins as placed, west to east", ["Pin", "Direction", "Layer", "x centre (um)"], rows)

    out.append(".. part west pins")
    out.append("")
    rows = [(name, direction, layer, um(y)) for (name, direction, layer, _), y in zip(west_pins, west_y)]
    out += table("West pins as placed, north to south", ["Pin", "Direction", "Layer", "y centre (um)"], rows)

    out.append(".. part scan chains")
    out.append("")
    rows = [(chain["name"], chain["clock"], chain["scan_in"], chain["scan_out"], "{:,}".format(chain["length"]),
             ", ".join("%s/%s" % (segment["instance"], segment["scan_in"]) for segment in chain["segments"]
                       if segment.get("instance")) or "none")
            for chain in chains]
    out += table("Scan chains as stitched", ["Chain", "Clock", "Input", "Output", "Flip-flops", "Lane chains"], rows)
    out.append(".. part end")

    with open(target, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("pin_table: %d north and %d west pins, %d straps, written to %s"
          % (len(north_pins), len(west_pins), len(all_straps), target))


if __name__ == "__main__":
    main()
