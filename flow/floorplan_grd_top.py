import json
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
layers = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
outline = json.load(open(os.path.join(os.environ["OUT_DIR"], "outline.json")))


def um(value):
    return int(round(value * dbu))


# lanes around the spine, the east pair mirrored so that every lane's pins face the spine
lanes = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "grd_lane"}
if sorted(lanes) != sorted(outline["lanes"]):
    sys.exit("top floorplan: lane instances %s, expected %s" % (sorted(lanes), sorted(outline["lanes"])))
for name, (x, y, orient) in outline["lanes"].items():
    lane = lanes[name]
    lane.setOrient(orient)
    lane.setLocation(um(x), um(y))
    lane.setPlacementStatus("FIRM")
    box = lane.getBBox()
    print("lane %s %s at (%.2f, %.2f) to (%.2f, %.2f)" % (name, orient, box.xMin() / dbu, box.yMin() / dbu,
                                                        box.xMax() / dbu, box.yMax() / dbu))

# the channels between the north and south lanes and the bands over the north lanes are plain: no cells.
for x0, y0, x1, y1 in outline["channels"] + outline.get("bands", []):
    odb.dbBlockage_create(block, um(x0), um(y0), um(x1), um(y1))

# The output buffer's entries and the grid output registers stay in the north strip. Placed freely, the
# entries spilled into the spine, and their read selects crossed the spine's busiest cut: 212 of its 423
# signals at top-place-6.
fence = os.environ.get("STRIP_FENCE", "")
if fence and outline.get("strip"):
    region = odb.dbRegion_create(block, "north_strip")
    region.setRegionType(os.environ.get("FENCE_TYPE", "INCLUSIVE"))
    x0, y0, x1, y1 = outline["strip"]
    odb.dbBox_create(region, um(x0), um(y0), um(x1), um(y1))
    group = odb.dbGroup_create(region, "north_strip") if os.environ.get("FENCE_TYPE") else None
    fenced = 0
    for inst in block.getInsts():
        if re.match(fence, inst.getName()):
            if group:
                group.addInst(inst)
            else:
                region.addInst(inst)
            fenced += 1
    print("instances fenced in the north strip: %d" % fenced)

# Each pair station and its two staging FIFOs stay beside their lanes' pins, so that their own nets do not
# cross the spine's cuts (137 to 183 local signals at the busiest cuts of top-outline-3).
if os.environ.get("STATION_FENCE", "0") == "1":
    spine = outline["spine"]
    for station, pair in (("u_north_station", ("u_lane0", "u_lane1")), ("u_south_station", ("u_lane2", "u_lane3"))):
        ys = [t.getBBox().yMin() for name in pair for t in lanes[name].getITerms()
              if t.getSigType() == "SIGNAL" and t.getNet() is not None]
        region = odb.dbRegion_create(block, station)
        region.setRegionType(os.environ.get("FENCE_TYPE", "INCLUSIVE"))
        low, high = min(ys) - um(20), max(ys) + um(20)
        odb.dbBox_create(region, um(spine[0]), low, um(spine[2]), high)
        group = odb.dbGroup_create(region, station) if os.environ.get("FENCE_TYPE") else None
        fenced = 0
        for inst in block.getInsts():
            if inst.getName().startswith(station + "."):
                if group:
                    group.addInst(inst)
                else:
                    region.addInst(inst)
                fenced += 1
        print("instances of %s fenced beside its lanes' pins, y %.2f to %.2f: %d" % (station, low / dbu, high / dbu,
                                                                                  fenced))

# No top route passes over a lane, on any layer that the top routes, nor between a lane and the die's edge
# away from the spine, nor through the channels. Open to routing, the channels and the die's margins formed
# rings round the lanes with the spine and the band or strip, and global routing's overflow removal sent nets
# round them when the spine was full: a clock net of the drain arbiter between two buffers 420 um apart in
# the spine went round u_lane1 (1.20 pF at slow; hold -5.14 ns and setup -14.9 ns at global route,
# top-outline-11), and with the channels closed a scan enable net went round both west lanes by the west and
# south margins (1.71 pF, top-outline-12). No top net has a pin there: the west pins lie beside the band or
# strip, above the lanes.
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
north_y = min(lane.getBBox().yMin() for name, lane in lanes.items() if name in ("u_lane0", "u_lane1"))
spine_x = (um(outline["spine"][0]) + um(outline["spine"][2])) // 2
for name, lane in sorted(lanes.items()):
    box = lane.getBBox()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if x1 <= spine_x:
        x0 = die.xMin()
    else:
        x1 = die.xMax()
    if y1 <= north_y:
        y0, y1 = die.yMin(), north_y
    for layer in signal_layers:
        odb.dbObstruction_create(block, layers.findLayer(layer), x0, y0, x1, y1)
    print("routing obstruction for %s: (%.2f, %.2f) to (%.2f, %.2f)" % (name, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu))


def bit_order(names, prefix):
    found = [n for n in names if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", n)]
    return sorted(found, key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)) if "[" in n else 0)


def place_pins(names, layer, edge, start, pitch):
    for index, name in enumerate(names):
        bterm = block.findBTerm(name)
        for old in list(bterm.getBPins()):
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        at = start + index * pitch
        if edge == "north":
            odb.dbBox_create(pin, layer, at - um(0.1), die.yMax() - um(1.0), at + um(0.1), die.yMax())
        else:
            odb.dbBox_create(pin, layer, die.xMin(), at - um(0.1), die.xMin() + um(1.0), at + um(0.1))
        pin.setPlacementStatus("FIRM")


ports = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]

# north pins in the memory hub's order, west to east, bit 0 westmost, centred on the spine
north = []
for bus in ["grd_data", "grd_tile", "grd_valid", "grd_ready", "smp_data", "smp_valid", "smp_ready"]:
    north += bit_order(ports, bus)
x_track = um(0.48)
pitch = um(float(os.environ["NORTH_PIN_PITCH"])) // x_track * x_track
spine_middle = um((outline["spine"][0] + outline["spine"][2]) / 2)
start = (spine_middle - pitch * (len(north) - 1) // 2) // x_track * x_track
place_pins(north, layers.findLayer(os.environ["PIN_LAYER_NORTH"]), "north", start, pitch)
print("north pins: %d on %s, x %.2f to %.2f, pitch %.2f" % (len(north), os.environ["PIN_LAYER_NORTH"],
                                                          start / dbu, (start + pitch * (len(north) - 1)) / dbu,
                                                          pitch / dbu))

# West pins from the top down: APB, then clocks and resets, then scan. Beside a strip they spread over its
# height on one layer. Without a strip they lie beside the band over u_lane0 and the margin above it, on two
# layers in turn, one track apart.
west = []
for bus in ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_pstrb", "apb_prdata",
            "apb_pready", "apb_pslverr", "pclk", "presetn", "clk", "rst_n", "scan_en", "scan_in", "scan_out"]:
    west += bit_order(ports, bus)
missing = sorted(set(ports) - set(north) - set(west))
if missing:
    sys.exit("top floorplan: ports without a side: %s" % " ".join(missing))
y_track = um(0.42)
west_layers = [layers.findLayer(name) for name in os.environ["PIN_LAYER_WEST"].split()]
low, high = um(outline["west_pins"][0]), um(outline["west_pins"][1])
pitch = (high - low) // len(west) // y_track * y_track
if len(west_layers) > 1:
    pitch = y_track
if pitch < y_track or pitch * len(west) > high - low:
    sys.exit("top floorplan: %d west pins do not fit %.2f um" % (len(west), (high - low) / dbu))
start = (high - pitch // 2) // y_track * y_track
for index, name in enumerate(west):
    place_pins([name], west_layers[index % len(west_layers)], "west", start - index * pitch, 0)
print("west pins: %d on %s, y %.2f down to %.2f, pitch %.2f" % (len(west), os.environ["PIN_LAYER_WEST"],
                                                              start / dbu, (start - pitch * (len(west) - 1)) / dbu,
                                                              pitch / dbu))

design.writeDb(target)
