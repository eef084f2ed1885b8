"""Generates a small lane database with floorplan faults, for check_floorplan to reject.

Run by 'make check-floorplan-selftest'; it writes OUT_DIR/4_place.odb and
OUT_DIR/outline.json. The faults: the bottom row of 2P SRAMs in R0 with its
pins facing the die edge, the kernel table outside the band, a plain flop
inside an SRAM halo, a scan flop with SCE left open, clk on the north edge,
an outline at 45% and routing up to TopMetal1.
"""

import json
import os

import odb

out = os.environ["OUT_DIR"]
db = odb.dbDatabase.create()
odb.read_lef(db, os.environ["TECH_LEF"])
odb.read_lef(db, os.environ["CELL_LEF"])
for lef in os.environ["MACRO_LEFS"].split():
    odb.read_lef(db, lef)
tech = db.getTech()
chip = odb.dbChip_create(db, tech)
block = odb.dbBlock_create(chip, "grd_lane")
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


block.setDieArea(odb.Rect(0, 0, um(1420.8), um(1292.76)))
block.setCoreArea(odb.Rect(um(4.8), um(3.78), um(1420.8), um(1289.0)))
site = [s for lib in db.getLibs() for s in lib.getSites() if s.getName() == "CoreSite"][0]
for row in range(340):
    odb.dbRow_create(block, "row_%d" % row, site, um(4.8), um(3.78) + row * um(3.78),
                     "MX" if row % 2 else "R0", "HORIZONTAL", 2950, um(0.48))


def place(master, name, x, y, orient):
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    return inst


bank = "RM_IHPSG13_2P_512x32_c2_bm_bist"
place(bank, "u_bank0.u_real.u_macro", 4.8, 1069.21, "R0")
place(bank, "u_bank0.u_imag.u_macro", 730.51, 1069.21, "R0")
place(bank, "u_bank1.u_real.u_macro", 4.8, 3.78, "R0")
place(bank, "u_bank1.u_imag.u_macro", 730.51, 3.78, "R0")
place("RM_IHPSG13_1P_256x32_c2_bm_bist", "u_weight.u_table.u_macro", 100.0, 1150.0, "R0")

clock = odb.dbNet_create(block, "clk")
scan_enable = odb.dbNet_create(block, "scan_en")
for name, net in (("clk", clock), ("scan_en", scan_enable)):
    port = odb.dbBTerm_create(net, name)
    port.setIoType("INPUT")
plain = place("sg13g2_dfrbpq_1", "u_drain.beat_q_reg", 300.0, 240.0, "R0")
plain.findITerm("CLK").connect(clock)
scan = place("sg13g2_sdfrbpq_1", "u_drain.valid_q_reg", 900.0, 600.0, "R0")
scan.findITerm("CLK").connect(clock)

pin = odb.dbBPin_create(block.findBTerm("clk"))
odb.dbBox_create(pin, tech.findLayer("Metal2"), um(700.0), um(1291.76), um(700.2), um(1292.76))
pin = odb.dbBPin_create(block.findBTerm("scan_en"))
odb.dbBox_create(pin, tech.findLayer("Metal3"), um(1419.8), um(600.0), um(1420.8), um(600.2))

odb.write_db(db, os.path.join(out, "4_place.odb"))
outline = {"die": [0, 0, 1420.8, 1292.76], "core": [4.8, 3.78, 1420.8, 1289.0], "utilization": 0.45}
with open(os.path.join(out, "outline.json"), "w") as handle:
    json.dump(outline, handle)
