"""Generates a small supply grid and its segment currents with one fault each on a metal and a via, for
check-em to reject.

Run by 'make check-em-selftest' under openroad -python, with TECH_LEF set and the output folder as its
argument. It writes FOLDER/grid.odb and FOLDER/VDD.current.csv in the columns of analyze_power_grid -em_outfile.
A 2 um Metal5 strap carries 5 mA (limit 4 mA), a one-cut TopVia1 carries 2 mA (limit 1.4 mA), and a 10 um
TopMetal1 strap carries 100 mA (limit 150 mA).
"""

import os
import sys

import odb

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_lef(db, os.environ["TECH_LEF"])
tech = db.getTech()
chip = odb.dbChip_create(db, tech)
block = odb.dbBlock_create(chip, "grid")
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


block.setDieArea(odb.Rect(0, 0, um(200), um(200)))
net = odb.dbNet_create(block, "VDD")
net.setSigType("POWER")
net.setSpecial()
wire = odb.dbSWire_create(net, "ROUTED")
odb.dbSBox_create(wire, tech.findLayer("Metal5"), um(50), um(0), um(52), um(200), "STRIPE")
odb.dbSBox_create(wire, tech.findLayer("TopMetal1"), um(0), um(95), um(200), um(105), "STRIPE")
odb.dbSBox_create(wire, tech.findVia("TopVia1EWNS"), um(51), um(100), "STRIPE")
odb.write_db(db, os.path.join(folder, "grid.odb"))

with open(os.path.join(folder, "VDD.current.csv"), "w") as stream:
    stream.write("Node0 Layer,Node0 X location,Node0 Y location,"
                 "Node1 Layer,Node1 X location,Node1 Y location,Current\n")
    stream.write("Metal5,51.0000,10.0000,Metal5,51.0000,100.0000,5.000e-03\n")
    stream.write("Metal5,51.0000,100.0000,TopMetal1,51.0000,100.0000,2.000e-03\n")
    stream.write("TopMetal1,51.0000,100.0000,TopMetal1,150.0000,100.0000,1.000e-01\n")
