"""The metal of one net that is joined at a given layer, for antenna figures across a block's edge.

The antenna rule counts, while a metal layer is etched, the metal joined to a gate through that layer and
the ones below it, and it counts a diode or driver only if that metal joins it too. pieces() builds one
net's pieces at a routing level from the wire segments at or below that level, the metal of its vias
whose layers all are at or below it (the bottom metal of a via that leads up from the level is metal of
the level, joined to nothing above), and the shapes of its pins; shapes of one layer that touch or overlap
are joined, as flow/route_opens.py joins them. Areas are sums of shape areas: where two shapes of a piece
overlap, the overlap is counted twice, which overstates a piece's metal and never understates it.
"""
import odb
from route_opens import find, union


class AntennaError(Exception):
    pass


def level_of(layer):
    level = layer.getRoutingLevel()
    if level <= 0:
        raise AntennaError("layer %s has no routing level" % layer.getName())
    return level


def wire_nodes(net, limit):
    """(level, xlo, ylo, xhi, yhi, group) of the net's wire metal at or below routing level `limit`"""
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
                boxes = []
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        boxes.append((level_of(layer), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                if not boxes:
                    raise AntennaError("net %s: a via without metal" % net.getName())
                whole = max(b[0] for b in boxes) <= limit
                for box in boxes:
                    if box[0] <= limit:
                        items.append(box + (group if whole else "%d.%d" % (group, box[0]),))
            else:
                layer = shape.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    raise AntennaError("net %s: a wire segment off the routing layers" % net.getName())
                if level_of(layer) <= limit:
                    items.append((level_of(layer), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), group))
    return items


def iterm_shapes(iterm):
    """(level, xlo, ylo, xhi, yhi) of an instance pin's metal, placed"""
    shapes = []
    itr = odb.dbITermShapeItr(True)
    itr.begin(iterm)
    shape = odb.dbShape()
    while itr.next(shape):
        layer = shape.getTechLayer()
        if shape.isVia() or layer is None or layer.getType() != "ROUTING":
            continue
        shapes.append((level_of(layer), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def bterm_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING":
                shapes.append((level_of(layer), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def pieces(net, limit, terms):
    """terms: [(key, shapes)]. Returns ({key: root}, {root: metal area in dbu^2}) at routing level `limit`;
    a term with no shape at or below the level is a piece of its own"""
    nodes = []
    parent = []
    index_of = {}
    for key, shapes in terms:
        index_of[key] = len(parent)
        parent.append(len(parent))
        for shape in shapes:
            if shape[0] <= limit:
                nodes.append(shape + (index_of[key],))
    groups = {}
    for level, xlo, ylo, xhi, yhi, group in wire_nodes(net, limit):
        if group not in groups:
            groups[group] = len(parent)
            parent.append(len(parent))
        nodes.append((level, xlo, ylo, xhi, yhi, groups[group]))
    by_level = {}
    for node in nodes:
        by_level.setdefault(node[0], []).append(node)
    for shapes in by_level.values():
        shapes.sort(key=lambda s: s[1])
        active = []
        for shape in shapes:
            active = [a for a in active if a[3] >= shape[1]]
            for other in active:
                if other[2] <= shape[4] and shape[2] <= other[4]:
                    union(parent, other[5], shape[5])
            active.append(shape)
    areas = {}
    for node in nodes:
        root = find(parent, node[5])
        areas[root] = areas.get(root, 0) + (node[3] - node[1]) * (node[4] - node[2])
    return {key: find(parent, index) for key, index in index_of.items()}, areas
