"""Signal and clock nets of a routed database whose pins are not all joined by its wires.

The router reports its own markers but not opens: the first release-3.1 run came out of the top's ECO with
router markers at 0 and two ports no longer joined to their nets (smp_data[53], smp_data[66]), which
sign-off found. This check runs after every ECO stage, before the final stage reads its database.

Each net's wire shapes (segments and the metal boxes of its vias) and the shapes of its pins (instance
pins as the masters draw them, placed, and the block's pins) are joined where two of them on one routing
layer touch or overlap, and the boxes of one via are joined to each other. A net whose pins fall into
more than one piece is open; so is a net of two pins or more without any wire.
Run as: openroad -python route_opens.py DATABASE REPORT; exit status 1 with a FAIL line on any open.
"""
import sys
import odb


def find(parent, i):
    while parent[i] != i:
        parent[i] = parent[parent[i]]
        i = parent[i]
    return i


def union(parent, a, b):
    a, b = find(parent, a), find(parent, b)
    if a != b:
        parent[b] = a


def wire_items(net):
    """(layer, xlo, ylo, xhi, yhi, group); the metal boxes of one via share a group"""
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    pitr = odb.dbWirePathItr()
    pitr.begin(wire)
    path = odb.dbWirePath()
    pshape = odb.dbWirePathShape()
    group = 0
    while pitr.getNextPath(path):
        while pitr.getNextShape(pshape):
            shape = pshape.shape
            group += 1
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        items.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax(),
                                      group))
            else:
                layer = shape.getTechLayer()
                items.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), group))
    return items


def pin_items(net):
    """(name, [(layer, xlo, ylo, xhi, yhi)]) for each pin of the net"""
    pins = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        shapes = []
        itr = odb.dbITermShapeItr(True)
        itr.begin(iterm)
        shape = odb.dbShape()
        while itr.next(shape):
            layer = shape.getTechLayer()
            if shape.isVia() or layer is None or layer.getType() != "ROUTING":
                continue
            shapes.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        pins.append((inst.getName() + "/" + iterm.getMTerm().getName(), shapes))
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins.append(("port " + bterm.getName(), shapes))
    return pins


def pieces(net):
    """the net's pins grouped by the piece that holds them"""
    pins = pin_items(net)
    wires = wire_items(net)
    nodes = []  # (layer, xlo, ylo, xhi, yhi, node)
    parent = list(range(len(pins)))
    for index, (name, shapes) in enumerate(pins):
        for shape in shapes:
            nodes.append(shape + (index,))
    groups = {}
    for layer, xlo, ylo, xhi, yhi, group in wires:
        if group not in groups:
            groups[group] = len(parent)
            parent.append(len(parent))
        nodes.append((layer, xlo, ylo, xhi, yhi, groups[group]))
    by_layer = {}
    for node in nodes:
        by_layer.setdefault(node[0], []).append(node)
    for layer, shapes in by_layer.items():
        shapes.sort(key=lambda s: s[1])
        active = []
        for shape in shapes:
            active = [a for a in active if a[3] >= shape[1]]
            for other in active:
                if other[2] <= shape[4] and shape[2] <= other[4]:
                    union(parent, other[5], shape[5])
            active.append(shape)
    found = {}
    for index, (name, shapes) in enumerate(pins):
        found.setdefault(find(parent, index), []).append(name)
    return list(found.values())


def main():
    database, report = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    checked = 0
    opens = []
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if net.getITermCount() + net.getBTermCount() < 2:
            continue
        checked += 1
        if net.getWire() is None:
            opens.append((net.getName(), "no wire"))
            continue
        found = pieces(net)
        if len(found) > 1:
            smallest = min(found, key=len)
            opens.append((net.getName(), "%d pieces, the smallest with %s" % (len(found), ", ".join(smallest[:4]))))
    with open(report, "w") as out:
        out.write("nets_checked %d\n" % checked)
        out.write("open_nets %d\n" % len(opens))
        for name, why in opens:
            out.write("open %s: %s\n" % (name, why))
    if checked == 0:
        print("FAIL route opens: no routed net in %s" % database)
        sys.exit(1)
    for name, why in opens[:20]:
        print("open %s: %s" % (name, why))
    if opens:
        print("FAIL route opens: %d of %d nets open in %s, first %s: %s" % (len(opens), checked, database, *opens[0]))
        sys.exit(1)
    print("PASS route opens: %d nets, none open" % checked)

if __name__ == "__main__":
    main()
