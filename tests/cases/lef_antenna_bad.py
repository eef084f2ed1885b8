"""Generates a two-pin block and its abstracts for flow/lef_antenna.py: one good pair, one LEF with a pin that the
database lacks, and one database whose output pin has no driver.

Run by 'make lef-antenna-selftest' under openroad -python, with TECH_LEF and CELL_LEF set and the output folder
as its argument. The good pair must give data_in the gate area of sg13g2_buf_4's A (0.3146 um2) and data_out the
diffusion of its X (1.4136 um2).
"""

import os
import sys

import odb

PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  {x0} 10 {x1} 11 ;
    END
  END {name}
"""


def database(path, driven):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    odb.read_lef(db, os.environ["CELL_LEF"])
    chip = odb.dbChip_create(db, db.getTech())
    block = odb.dbBlock_create(chip, "grd_lane")
    block.setDieArea(odb.Rect(0, 0, 40000, 40000))
    buffer = odb.dbInst_create(block, db.findMaster("sg13g2_buf_4"), "buffer")
    for name, direction, pin in (("data_in", "INPUT", "A"), ("data_out", "OUTPUT", "X")):
        net = odb.dbNet_create(block, name)
        port = odb.dbBTerm_create(net, name)
        port.setIoType(direction)
        if driven or direction == "INPUT":
            buffer.findITerm(pin).connect(net)
    odb.write_db(db, path)


def abstract(path, pins):
    text = "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\nMACRO grd_lane\n  CLASS BLOCK ;\n"
    text += "  SIZE 40 BY 40 ;\n"
    for index, (name, direction) in enumerate(pins):
        text += PIN.format(name=name, direction=direction, x0=index * 2, x1=index * 2 + 0.2)
    text += "END grd_lane\n\nEND LIBRARY\n"
    with open(path, "w") as stream:
        stream.write(text)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
database(os.path.join(folder, "lane.odb"), True)
database(os.path.join(folder, "undriven.odb"), False)
pins = [("data_in", "INPUT"), ("data_out", "OUTPUT")]
abstract(os.path.join(folder, "lane.lef"), pins)
abstract(os.path.join(folder, "ghost.lef"), pins + [("ghost", "INPUT")])
