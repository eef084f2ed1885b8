import argparse
import json
import os
import re
from collections import Counter

import pya
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("png")
parser.add_argument("--pixels", type=int, default=800)
parser.add_argument("--outline", default="")
parser.add_argument("--rtl", default="")
arguments = parser.parse_args()
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# units by instance name, in the order they are tried: the clock tree's cells carry the name of the unit
# they drive, and a staging FIFO's cells that of its station
UNITS = [
    ("clock tree buffers", 0x000000, r"clkbuf|clkload"),
    ("u_north_station g_stage[0]", 0xbfef45, r"^u_north_station[./]g_stage\[0\]"),
    ("u_north_station g_stage[1]", 0x008080, r"^u_north_station[./]g_stage\[1\]"),
    ("u_south_station g_stage[0]", 0xf032e6, r"^u_south_station[./]g_stage\[0\]"),
    ("u_south_station g_stage[1]", 0x9a6324, r"^u_south_station[./]g_stage\[1\]"),
    ("u_north_station", 0x3cb44b, r"^u_north_station[./]"),
    ("u_south_station", 0x911eb4, r"^u_south_station[./]"),
    ("u_smp_in", 0xe6194b, r"^u_smp_in[./]"),
    ("u_dispatch", 0xf58231, r"^u_dispatch[./]"),
    ("u_drain_arb", 0x4363d8, r"^u_drain_arb[./]"),
    ("u_apb", 0xffe119, r"^u_apb[./]"),
    ("u_cfg_cdc", 0x42d4f4, r"^u_cfg_cdc[./]"),
]
OTHER = ("other cells", 0xa9a9a9)


# Synthesis names a unit's output register after the top's net that it drives (grd_data[5]_reg for the grid
# output register of u_drain_arb), so those nets are taken from the top's RTL, one module a file. A net that
# two stations drive in halves is owned by its first index.
def unit_nets(top_file):
    owner = {}
    if not top_file:
        return owner
    text = re.sub(r"//[^\n]*", "", open(top_file).read())
    instance = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\w+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)")
    for module, name, connections in instance.findall(text):
        path = os.path.join(os.path.dirname(top_file), module + ".sv")
        if not os.path.isfile(path):
            continue
        outputs = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+)?(?:\[[^]]*\]\s*)*(\w+)", open(path).read()))
        for port, net, high, low in connection.findall(connections):
            if port in outputs:
                bits = range(int(low or high), int(high) + 1) if high else None
                owner.setdefault(net, []).append((bits, name))
    return owner


owners = unit_nets(arguments.rtl)
colors = dict((unit, color) for unit, color, _ in UNITS)


def unit_of(name):
    plain = name.replace("\\", "")
    for unit, _, pattern in UNITS:
        if re.search(pattern, plain):
            return unit
    register = re.match(r"^(\w+?)(?:\[(\d+)\])?(?:\[\d+\])*_reg", plain)
    if register:
        for bits, unit in owners.get(register[1], []):
            if unit in colors and (bits is None or (register[2] and int(register[2]) in bits)):
                return unit
    return OTHER[0]


LEGEND = ["u_smp_in", "u_dispatch", "u_drain_arb", "u_north_station", "u_north_station g_stage[0]",
          "u_north_station g_stage[1]", "u_south_station", "u_south_station g_stage[0]",
          "u_south_station g_stage[1]", "u_apb", "u_cfg_cdc", "clock tree buffers", "other cells"]
LANE_FILL, LANE_FRAME, REGION_FRAME, INK = 0xe4e9f0, 0x5a6b80, 0xc03030, 0x000000

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
layer_of = {}


def layer(name):
    if name not in layer_of:
        layer_of[name] = layout.layer(len(layer_of) + 1, 0)
    return layer_of[name]


def box(rect):
    return pya.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def label(text, x, y, align=pya.HAlign.HAlignLeft):
    shape = pya.Text(text, pya.Trans(pya.Point(int(x), int(y))))
    shape.halign = align
    shape.valign = pya.VAlign.VAlignCenter
    top.shapes(layer("labels")).insert(shape)


# die, lanes and standard cells; fill is left out because it covers every free site
top.shapes(layer("die")).insert(box(die))
lanes = []
counts = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName() == "grd_lane":
        lanes.append(inst)
        continue
    if master.isBlock() or master.getType() == "CORE_SPACER":
        continue
    unit = unit_of(inst.getName())
    counts[unit] += 1
    top.shapes(layer(unit)).insert(box(inst.getBBox()))

for lane in lanes:
    bounds = lane.getBBox()
    top.shapes(layer("lanes")).insert(box(bounds))
    label("%s (grd_lane)" % lane.getName(), (bounds.xMin() + bounds.xMax()) / 2, (bounds.yMin() + bounds.yMax()) / 2,
          pya.HAlign.HAlignCenter)

# regions of the outline where the floorplan step left them
if arguments.outline and os.path.isfile(arguments.outline):
    outline = json.load(open(arguments.outline))
    regions = [name for name in ("spine", "strip", "channels") if outline.get(name)]
    boxes = [outline[name] for name in regions if name != "channels"] + outline.get("channels", [])
    for bounds in boxes:
        x0, y0, x1, y1 = (int(round(value * dbu)) for value in bounds)
        top.shapes(layer("regions")).insert(pya.Box(x0, y0, x1, y1))

# legend below the die, two columns, 16 pixels a row
width = arguments.pixels
scale = die.dx() * 1.04 / width
row = 16 * scale
columns = 2
legend_top = die.yMin() - 2 * row
entries = [(unit, layer(unit)) for unit in LEGEND] + [("grd_lane", layer("lanes"))]
if "regions" in layer_of:
    entries.append(("outline: " + ", ".join(regions), layer("regions")))
rows = (len(entries) + columns - 1) // columns
# the view marks each text's origin with a dot, so a label starts inside its swatch
for index, (text, shape_layer) in enumerate(entries):
    x = die.xMin() + (index // rows) * die.dx() / columns
    y = legend_top - (index % rows) * row
    swatch = int(10 * scale)
    top.shapes(shape_layer).insert(pya.Box(int(x), int(y - swatch / 2), int(x + swatch), int(y + swatch / 2)))
    cells = " (%d)" % counts[text] if text in LEGEND else ""
    label("  " + text + cells, x + swatch - scale, y)
label("%s from %s: %.0f x %.0f um, %d standard cells without fill"
      % (block.getName(), os.path.basename(arguments.database), die.dx() / dbu, die.dy() / dbu, sum(counts.values())),
      die.xMin(), die.yMax() + row)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = {unit: (color, color, 0) for unit, color in list(colors.items()) + [OTHER]}
styles.update({"die": (INK, INK, 1), "lanes": (LANE_FILL, LANE_FRAME, 0), "regions": (REGION_FRAME, REGION_FRAME, 1),
               "labels": (INK, INK, 1)})
# the view draws the last layer of its list on top
for name in ["lanes", OTHER[0]] + list(colors)[::-1] + ["regions", "die", "labels"]:
    if name not in layer_of:
        continue
    fill, frame, pattern = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % layout.get_info(layer_of[name]).layer
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.line_style = 2 if name == "regions" else 0
    node.width = 2 if name == "die" else 1
    view.insert_layer(view.end_layers(), node)
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("default-text-size", "0.1"), ("cell-box-visible", "false")):
    view.set_config(key, value)
view.max_hier()

frame = pya.DBox(die.xMin() / dbu - 0.02 * die.dx() / dbu, legend_top / dbu - rows * row / dbu,
                 die.xMax() / dbu + 0.02 * die.dx() / dbu, die.yMax() / dbu + 2 * row / dbu)
view.zoom_box(frame)
height = int(width * frame.height() / frame.width())
view.save_image(arguments.png, width, height)
for unit in LEGEND:
    print("%-28s %6d" % (unit, counts[unit]))
print("lanes: %s" % ", ".join(sorted(lane.getName() for lane in lanes)))
print("%s: %d x %d pixels" % (arguments.png, width, height))
