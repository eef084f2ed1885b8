"""Writes three routed two-net blocks for flow/route_opens.py: one whose wires join every pin, one whose input
wire stops 2 um short of the buffer's pin, and one whose output net has no wire.

Run by 'make route-opens-selftest' under openroad -python, with TECH_LEF and CELL_LEF set and the output
folder as its argument. Each net runs on Metal2 from its port at the die edge to a via onto the buffer's
Metal1 pin.
"""

import os
import sys

import odb


def pin_centre(iterm):
    itr = odb.dbITermShapeItr(True)
    itr.begin(iterm)
    shape = odb.dbShape()
    best = None
    while itr.next(shape):
        if shape.isVia() or shape.getTechLayer() is None or shape.getTechLayer().getName() != "Metal1":
            continue
        area = shape.getDX() * shape.getDY()
        if best is None or area > best[0]:
            best = (area, (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
    return best[1], best[2]


def database(path, short, unwired):
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.environ["TECH_LEF"])
    odb.read_lef(db, os.environ["CELL_LEF"])
    tech = db.getTech()
    metal1, via1, metal2 = (tech.findLayer(name) for name in ("Metal1", "Via1", "Metal2"))
    via = odb.dbTechVia_create(tech, "opens_case_via1")
    odb.dbBox_create(via, metal1, -155, -155, 155, 155)
    odb.dbBox_create(via, via1, -95, -95, 95, 95)
    odb.dbBox_create(via, metal2, -155, -155, 155, 155)
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, "opens_case")
    block.setDieArea(odb.Rect(0, 0, 40000, 40000))
    buffer = odb.dbInst_create(block, db.findMaster("sg13g2_buf_4"), "buffer")
    buffer.setLocation(10080, 15120)
    buffer.setPlacementStatus("PLACED")
    for index, (name, direction, pin) in enumerate((("data_in", "INPUT", "A"), ("data_out", "OUTPUT", "X"))):
        net = odb.dbNet_create(block, name)
        port = odb.dbBTerm_create(net, name)
        port.setIoType(direction)
        bpin = odb.dbBPin_create(port)
        x_port = 5000 + index * 20000
        odb.dbBox_create(bpin, metal2, x_port - 100, 39000, x_port + 100, 40000)
        bpin.setPlacementStatus("PLACED")
        iterm = buffer.findITerm(pin)
        iterm.connect(net)
        if unwired and name == "data_out":
            continue
        x_pin, y_pin = pin_centre(iterm)
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        encoder.newPath(metal2, "ROUTED")
        encoder.addPoint(x_port, 39500)
        encoder.addPoint(x_port, y_pin)
        if short and name == "data_in":
            encoder.addPoint(x_pin - 2000, y_pin)
        else:
            encoder.addPoint(x_pin, y_pin)
            encoder.addTechVia(via)
        encoder.end()
    odb.write_db(db, path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
database(os.path.join(folder, "good.odb"), False, False)
database(os.path.join(folder, "short.odb"), True, False)
database(os.path.join(folder, "unwired.odb"), False, True)
