import math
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
core = block.getCoreArea()
die = block.getDieArea()
row_height = int(round(3.78 * dbu))
halo = int(round(float(os.environ["SRAM_HALO"]) * dbu))


def um(value):
    return int(round(value * dbu))


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")


def snap_row(y, up):
    rows = (y - core.yMin()) / row_height
    rows = math.ceil(rows) if up else math.floor(rows)
    return core.yMin() + rows * row_height


# macros by master
srams = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())
banks = [i for i in srams if i.getMaster().getName().startswith("RM_IHPSG13_2P_")]
tables = [i for i in srams if i.getMaster().getName().startswith("RM_IHPSG13_1P_")]
if len(banks) != 4 or len(tables) != 1:
    sys.exit("lane floorplan: expected four 2P SRAMs and one 1P SRAM, found %d and %d" % (len(banks), len(tables)))

# two rows of 2P SRAMs with their pin edges (the bottom edge in R0) facing the central band. A bank's
# pair of memories shares one row.
width = banks[0].getMaster().getWidth()
height = banks[0].getMaster().getHeight()
place(banks[0], core.xMin(), core.yMax() - height, "R0")
place(banks[1], core.xMax() - width, core.yMax() - height, "R0")
place(banks[2], core.xMin(), core.yMin(), "MX")
place(banks[3], core.xMax() - width, core.yMin(), "MX")
band_low = core.yMin() + height
band_high = core.yMax() - height

# kernel table at the west end of the band, its pins facing down into the band
table = tables[0]
table_height = table.getMaster().getHeight()
place(table, core.xMin(), snap_row((band_low + band_high - table_height) // 2, False), "R0")

for inst in srams:
    print("macro %-40s %-34s %s (%.2f, %.2f)" % (inst.getName(), inst.getMaster().getName(), inst.getOrient(),
                                                  inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu))

# lane pins on the east edge, facing the spine, spread over the band
order = ["drn_data", "drn_beat", "drn_valid", "drn_req", "tile_done", "clearing", "drn_grant", "drn_credit",
         "clk", "rst_n", "scan_en", "scan_in", "scan_out", "cfg_size6", "cfg_kscale", "cfg_pshift",
         "kw_valid", "kw_addr", "kw_data", "kw_strb", "smp_ready", "smp_valid", "smp_data"]


def pin_key(bterm):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
    base, bit = match.group(1), int(match.group(2) or 0)
    if base not in order:
        sys.exit("lane floorplan: port %s has no place in the pin order" % bterm.getName())
    return order.index(base), bit


bterms = sorted((b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")), key=pin_key)
layer = layers.findLayer(os.environ["PIN_LAYER"])
track = um(0.42)
low = band_low + halo
high = band_high - halo
pitch = (high - low) // (len(bterms) - 1) // track * track
first = (low + (high - low - pitch * (len(bterms) - 1)) // 2) // track * track
for index, bterm in enumerate(bterms):
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    y = first + index * pitch
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, die.xMax() - um(1.0), y - um(0.1), die.xMax(), y + um(0.1))
    pin.setPlacementStatus("FIRM")
print("pins: %d on %s, east edge, y %.2f to %.2f, pitch %.2f" % (
    len(bterms), layer.getName(), first / dbu, (first + pitch * (len(bterms) - 1)) / dbu, pitch / dbu))

# read data is captured in registers right beside each SRAM, with no logic on the way, because the
# macro's clock-to-output leaves little of the cycle. Each SRAM's capture registers get a fence of
# rows just outside its halo, in front of its pins.
for inst in srams:
    outputs = [t for t in inst.getITerms() if t.getMTerm().getName().startswith(("A_DOUT", "B_DOUT"))]
    captures = []
    for iterm in outputs:
        net = iterm.getNet()
        if net is None:
            continue
        for load in net.getITerms():
            if load.getMTerm().getName() == "D" and load.getInst().getMaster().getName().startswith("sg13g2_sdf"):
                captures.append(load.getInst())
    if not captures:
        print("fence %s: no capture registers" % inst.getName())
        continue
    box = inst.getBBox()
    pins_x = [(t.getBBox().xMin() + t.getBBox().xMax()) // 2 for t in outputs if t.getNet() is not None]
    left = max(box.xMin(), min(pins_x) - um(20))
    right = min(box.xMax(), max(pins_x) + um(20))
    area = sum(c.getMaster().getWidth() * c.getMaster().getHeight() for c in captures)
    rows = max(1, math.ceil(area / 0.5 / (right - left) / row_height))
    pins_y = sum(t.getBBox().yMin() for t in outputs) / len(outputs)
    if pins_y < (box.yMin() + box.yMax()) / 2:
        top = snap_row(box.yMin() - halo, False)
        bottom = top - rows * row_height
    else:
        bottom = snap_row(box.yMax() + halo, True)
        top = bottom + rows * row_height
    region = odb.dbRegion_create(block, "capture_" + inst.getName().replace(".", "_").replace("\\", ""))
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, left, bottom, right, top)
    for capture in captures:
        region.addInst(capture)
    print("fence %s: %d registers in %.1f x %.1f um" % (region.getName(), len(captures),
                                                      (right - left) / dbu, (top - bottom) / dbu))

design.writeDb(target)
