import json
import os
import re
import sys

from openroad import Design, Tech

LANE_UTILIZATION = 0.52
TOP_UTILIZATION = 0.56
SRAM_HALO_UM = 40.0
CHANNEL_MAX_UM = 40.0
TOP_LAYER = {"grd_lane": "Metal5", "grd_top": "TopMetal1"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NORTH_ORDER = ["grd_data", "grd_tile", "grd_valid", "grd_ready", "smp_data", "smp_valid", "smp_ready"]
WEST_PORTS = ["apb_", "clk", "rst_n", "pclk", "presetn", "scan_"]
PLAIN_FLOPS = re.compile(r"sg13g2_dfrbp")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp")

PENDING = "tb/pending"
results = []


def check(ok, what, key=None):
    results.append((bool(ok), what, key))


def listed():
    """Keys of the project's own open items in tb/pending (keys without a colon)."""
    if not os.path.exists(PENDING):
        return set()
    return {line.split()[0] for line in open(PENDING) if line.strip() and ":" not in line.split()[0]}


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def same_box(a, b):
    return all(abs(x - y) < 0.01 for x, y in zip(a, b))


def covers(outer, inner):
    return all(outer[i] <= inner[i] + 0.01 for i in (0, 1)) and all(outer[i] >= inner[i] - 0.01 for i in (2, 3))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def first(names):
    return ", first " + names[0] if names else ""


def bit_key(name):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
    return match.group(1), int(match.group(2) or 0)


def pin_boxes(block, dbu):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        pins[bterm.getName()] = [(box.getTechLayer().getName(), box_um(box, dbu)) for box in boxes]
    return pins


def edge_of(box, die):
    if abs(box[2] - die[2]) < 0.01:
        return "east"
    if abs(box[0] - die[0]) < 0.01:
        return "west"
    if abs(box[3] - die[3]) < 0.01:
        return "north"
    if abs(box[1] - die[1]) < 0.01:
        return "south"
    return "inside"


def source_of(net):
    # back from a net through buffers to the port or cell that drives it
    for _ in range(32):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [t.getInst() for t in net.getITerms() if t.isOutputSignal()]
        if len(drivers) != 1:
            return None
        if not drivers[0].getMaster().getName().startswith("sg13g2_buf"):
            return drivers[0].getName()
        net = drivers[0].findITerm("A").getNet()
    return None


def cells_in(block, areas, dbu):
    inside = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        if any(overlaps(box, area) for area in areas):
            inside.append(inst.getName())
    return inside


def cell_area(block, dbu):
    return sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()) / dbu / dbu


def scan_checks(block):
    flops = [i for i in block.getInsts() if SCAN_FLOPS.match(i.getMaster().getName())]
    plain = [i.getName() for i in block.getInsts() if PLAIN_FLOPS.match(i.getMaster().getName())]
    gates = [i for i in block.getInsts() if CLOCK_GATES.match(i.getMaster().getName())]
    check(flops and not plain, "scan flops: %d, plain flops left: %d%s" % (len(flops), len(plain), first(plain)))
    loose = [i.getName() for i in flops if source_of(i.findITerm("SCE").getNet()) != "scan_en"]
    check(not loose, "every scan flop takes SCE from scan_en (%d not%s)" % (len(loose), first(loose)))
    open_gates = [i.getName() for i in gates if i.getMaster().getName() != "sg13g2_slgcp_1"
                  or source_of(i.findITerm("SCE").getNet()) != "scan_en"]
    check(not open_gates, "every clock gate is sg13g2_slgcp_1 with SCE on scan_en (%d gates, %d not)"
          % (len(gates), len(open_gates)))
    stitched = sum(1 for i in flops if source_of(i.findITerm("SCD").getNet()) != i.getName())
    print("note: %d of %d scan flops are on a chain; chains are stitched after placement" % (stitched, len(flops)))


def layer_checks(level, pins):
    routing = os.environ["ROUTING_LAYERS"].split()
    allowed = LAYERS.index(TOP_LAYER[level])
    check(LAYERS.index(routing[-1]) <= allowed,
          "signal routing %s to %s, highest allowed %s" % (routing[0], routing[-1], TOP_LAYER[level]))
    used = sorted({layer for boxes in pins.values() for layer, _ in boxes})
    check(all(LAYERS.index(layer) <= allowed for layer in used), "pin layers %s" % " ".join(used))


def lane_checks(block, dbu, outline, pins):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    check(abs(outline["utilization"] - LANE_UTILIZATION) <= 0.005,
          "outline at %.1f%% of the synthesized cells and macros (target %.0f%%)"
          % (100 * outline["utilization"], 100 * LANE_UTILIZATION))
    check(float(os.environ["UTILIZATION"]) == LANE_UTILIZATION, "flow utilization setting %s"
          % os.environ["UTILIZATION"])
    check(same_box(core, outline["core"]), "core matches the derived outline")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    check(core_area > 0, "core area %.0f um2" % core_area)
    if core_area > 0:
        print("note: placed utilization %.1f%% (cells and macros over the core)"
              % (100 * cell_area(block, dbu) / core_area))

    srams = [i for i in block.getInsts() if i.getMaster().isBlock()]
    banks = [i for i in srams if i.getMaster().getName() == "RM_IHPSG13_2P_512x32_c2_bm_bist"]
    tables = [i for i in srams if i.getMaster().getName() == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    check(len(banks) == 4 and len(tables) == 1, "SRAMs: %d 2P 512x32, %d 1P 256x32" % (len(banks), len(tables)))
    if len(banks) != 4 or len(tables) != 1:
        return

    # each row's pin edge faces the band between the rows
    middle = (core[1] + core[3]) / 2
    rows = {True: [], False: []}
    for inst in banks:
        box = box_um(inst.getBBox(), dbu)
        centre = (box[1] + box[3]) / 2
        signal = [t for t in inst.getITerms() if t.getSigType() == "SIGNAL"]
        pins_y = sum(t.getBBox().yMin() for t in signal) / len(signal) / dbu
        upper = centre > middle
        facing = pins_y < centre if upper else pins_y > centre
        rows[upper].append(box)
        check(inst.getOrient() == ("R0" if upper else "MX") and facing, "%s %s in the %s row, pins facing the band"
              % (inst.getName(), inst.getOrient(), "top" if upper else "bottom"))
    check(len(rows[True]) == 2 and len(rows[False]) == 2, "two 2P SRAMs in each row")
    band = [max([b[3] for b in rows[False]] + [core[1]]), min([b[1] for b in rows[True]] + [core[3]])]
    table = box_um(tables[0].getBBox(), dbu)
    check(band[0] <= table[1] and table[3] <= band[1], "kernel table inside the band (%.1f to %.1f um)" % tuple(band))

    halo = float(os.environ["SRAM_HALO"])
    check(halo >= SRAM_HALO_UM, "SRAM halo setting %.0f um (at least %.0f)" % (halo, SRAM_HALO_UM))
    keepouts = [[b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo]
                for b in (box_um(i.getBBox(), dbu) for i in srams)]
    intruders = cells_in(block, keepouts, dbu)
    check(not intruders, "no cell within %.0f um of an SRAM (%d found%s)" % (halo, len(intruders), first(intruders)))

    off = [name for name, boxes in pins.items() if not boxes or {edge_of(b, die) for _, b in boxes} != {"east"}]
    check(not off, "every lane pin on the east edge (%d elsewhere%s)" % (len(off), first(off)))
    outside = [name for name, boxes in pins.items() if any(b[1] < band[0] or b[3] > band[1] for _, b in boxes)]
    check(not outside, "every lane pin at the height of the band (%d outside%s)" % (len(outside), first(outside)))


def top_checks(block, dbu, outline, pins):
    die = box_um(block.getDieArea(), dbu)
    cut_bound = outline["spine_width_cut_um"] >= outline["spine_width_logic_um"]
    check(abs(outline["utilization"] - TOP_UTILIZATION) <= 0.01 or cut_bound,
          "top logic at %.1f%% of the strip and spine (target %.0f%%, or less where the spine cut binds)"
          % (100 * outline["utilization"], 100 * TOP_UTILIZATION))
    check(float(os.environ["UTILIZATION"]) == TOP_UTILIZATION, "flow utilization setting %s"
          % os.environ["UTILIZATION"])

    lanes = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "grd_lane"}
    spine = outline["spine"]
    places = {"u_lane0": ("R0", "west", "north"), "u_lane1": ("MY", "east", "north"),
              "u_lane2": ("R0", "west", "south"), "u_lane3": ("MY", "east", "south")}
    check(sorted(lanes) == sorted(places), "lanes %s" % " ".join(sorted(lanes)))
    for name, (orient, side, half) in places.items():
        if name not in lanes:
            continue
        box = box_um(lanes[name].getBBox(), dbu)
        west = box[2] <= spine[0] + 0.01
        north = (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2
        check(lanes[name].getOrient() == orient and west == (side == "west") and north == (half == "north"),
              "%s %s in the %s-%s corner" % (name, lanes[name].getOrient(), half, side))
        signal = [t for t in lanes[name].getITerms() if t.getSigType() == "SIGNAL"]
        pins_x = sum(t.getBBox().xMin() for t in signal) / len(signal) / dbu
        check(abs(pins_x - (box[2] if west else box[0])) < 5.0, "%s pins face the spine" % name)

    channels = outline["channels"]
    widths = [c[3] - c[1] for c in channels]
    check(max(widths) <= CHANNEL_MAX_UM, "channels %.2f um wide (at most %.0f)" % (max(widths), CHANNEL_MAX_UM))
    blockages = [box_um(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    check(all(any(same_box(c, k) for k in blockages) for c in channels), "placement blockage over each channel")
    inside = cells_in(block, channels, dbu)
    check(not inside, "no cell in the channels (%d found%s)" % (len(inside), first(inside)))
    bands = outline.get("bands", [])
    if bands:
        check(all(any(same_box(c, k) for k in blockages) for c in bands), "placement blockage over each band")
        inside = cells_in(block, bands, dbu)
        check(not inside, "no cell in the bands (%d found%s)" % (len(inside), first(inside)))
    needed = set(LAYERS[:LAYERS.index(TOP_LAYER["grd_top"]) + 1])
    for name, lane in lanes.items():
        box = box_um(lane.getBBox(), dbu)
        layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
                  if covers(box_um(o.getBBox(), dbu), box)}
        check(needed <= layers, "%s under routing obstructions from Metal1 to TopMetal1" % name)

    north = sorted((name for name, boxes in pins.items() if any(edge_of(b, die) == "north" for _, b in boxes)),
                   key=lambda name: pins[name][0][1][0])
    expected = sorted((name for name in pins if bit_key(name)[0] in NORTH_ORDER),
                      key=lambda name: (NORTH_ORDER.index(bit_key(name)[0]), bit_key(name)[1]))
    check(north == expected, "north pins in the hub's order, bit 0 westmost (%d pins)" % len(north))
    low, high = outline["west_pins"]
    place = "the north strip" if outline["strip"] else "the band over u_lane0"
    west = [name for name in pins if any(name.startswith(p) for p in WEST_PORTS)]
    misplaced = [name for name in west if not pins[name] or any(
        edge_of(b, die) != "west" or b[1] < low or b[3] > high for _, b in pins[name])]
    check(not misplaced, "APB, clock, reset and scan pins on the west edge beside %s (%d not%s)"
          % (place, len(misplaced), first(misplaced)))
    check(len(north) + len(west) == len(pins), "every pin on the north or west edge")

    # every net across the cut runs in the spine, because no top route passes a lane.
    cut = outline["spine_cut_y"]
    crossing = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        ys = [t.getBBox().yMin() / dbu for t in net.getITerms() if t.getInst().isPlaced()]
        ys += [box_um(p.getBBox(), dbu)[1] for t in net.getBTerms() for p in t.getBPins()]
        if ys and min(ys) < cut < max(ys):
            crossing += 1
    check(crossing <= outline["spine_tracks"], "spine cut at y %.0f: %d signals, %.0f tracks"
          % (cut, crossing, outline["spine_tracks"]), key="check_floorplan.spine_cut")


def main():
    level = os.environ["LEVEL"]
    outline = json.load(open(os.path.join(os.environ["OUT_DIR"], "outline.json")))
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    pins = pin_boxes(block, dbu)
    if level == "grd_lane":
        lane_checks(block, dbu, outline, pins)
    else:
        top_checks(block, dbu, outline, pins)
    scan_checks(block)
    layer_checks(level, pins)

    # a miss listed in tb/pending stays open and is printed with its figure; a listed item that
    # passes must leave the list
    open_items = listed()
    failed = 0
    for ok, what, key in results:
        if key in open_items and level == "grd_top":
            state = "OPEN" if not ok else "FAIL"
            if ok:
                what += " (listed as %s in %s, which passes: remove the row)" % (key, PENDING)
                failed += 1
            else:
                what += " (listed as %s in %s)" % (key, PENDING)
        else:
            state = "PASS" if ok else "FAIL"
            failed += 0 if ok else 1
        print("%s %s" % (state, what))
    print("%s: %d checks, %d failed" % (level, len(results), failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("ERROR check_floorplan could not run: %r" % error)
        sys.exit(2)
