"""Antenna figures of the lane's signal pins, written into its abstract from the lane's database.

The lane's abstract holds no metal inside the lane, and check_antennas at the top, the flow's and sign-off's,
counts no ANTENNAPARTIALMETALAREA (a LEF pin with a partial metal area of 500 um2 gave the same ratios as
without it). So the lane's own wire from a pin to its gates is counted in the gate area that the abstract
states: for an input pin, at each layer from the pin's up to the first at which the lane's metal joins a
diffusion (a diode or driver) to the pin, the lane's piece that holds the pin has gate area g and metal a
(flow/antenna_pieces.py), and the top's metal A on the pin meets the kit's cumulative ratio R (200) with the
lane's when A + a <= R * g, that is when A / (g - a / R) <= R. The smallest g - a / R over those layers is
written as the pin's ANTENNAGATEAREA (rounded down), so that check_antennas at the top reads the lane's wire
with its own. A pin gets an ANTENNADIFFAREA only if the lane's metal joins that diffusion to it at the pin's
own layer; a diode that the lane joins higher up protects nothing at the top below that layer. A pin whose
gates the lane joins only where a diffusion is joined too keeps the whole gate area of its net.

An unrouted database (the flow checks read the placed lane) has no wire to count: the figures then are the
gate area of the cell pins on each pin's net and the diffusion of its driver and diodes, with a note.

Run as: openroad -python lef_antenna.py DATABASE SOURCE_LEF TARGET_LEF, or with --check DATABASE LEF, which
fails unless each pin's figures in LEF are the ones this script writes from DATABASE.
"""
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import odb  # noqa: E402
from antenna_pieces import AntennaError, bterm_shapes, iterm_shapes, pieces  # noqa: E402

NOTE_ROUTED = ("# antenna figures of the signal pins added by flow/lef_antenna.py from the lane's routed database: "
               "an input's ANTENNAGATEAREA is its gates' area net of the lane's own metal on them over the ratio, "
               "ANTENNADIFFAREA a diffusion that the lane joins to the pin at the pin's layer; an unread input has none")
NOTE_UNROUTED = ("# antenna figures of the signal pins added by flow/lef_antenna.py from the lane's unrouted database: "
                 "gate area of the cell pins on each pin's net, diffusion of its driver and diodes; an unread input has none")
NOTES = (NOTE_ROUTED, NOTE_UNROUTED,
         "# antenna figures of the signal pins added by flow/lef_antenna.py from the lane's database: gate area of "
         "the cell pins on each pin's net, diffusion of its driver and diodes; an unread input has none")
DIODE = "CORE_ANTENNACELL"


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


# the kit gives one figure a pin, on Metal1; a figure repeated on more layers is the same area
def largest(pairs):
    return max((area for area, _ in pairs), default=0.0)


def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return None
    return largest(mterm.getDefaultAntennaModel().getGateArea())


def ratio_limit(tech):
    """the smallest cumulative area ratio of the routing layers"""
    ratios = []
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING" and layer.hasDefaultAntennaRule():
            car = layer.getDefaultAntennaRule().getCAR()
            if car > 0:
                ratios.append(car)
    if not ratios:
        fail("the technology states no cumulative antenna ratio on a routing layer")
    return min(ratios)


def diffusion(iterm):
    """diffusion area of a diode or driver pin, else 0"""
    mterm = iterm.getMTerm()
    if mterm.getMaster().getType() == DIODE or mterm.getIoType() == "OUTPUT":
        return largest(mterm.getDiffArea())
    return 0.0


def counted(bterm, gate, diff, limit, top_level, dbu):
    """(gate, diff) of a pin with the lane's metal counted, as the module's text describes"""
    net = bterm.getNet()
    shapes = bterm_shapes(bterm)
    if not shapes:
        fail("pin %s has no shape on a routing layer" % bterm.getName())
    level = min(s[0] for s in shapes)
    terms = [("pin", shapes)] + [(iterm, iterm_shapes(iterm)) for iterm in net.getITerms()]
    effective = None
    for layer in range(level, top_level + 1):
        try:
            root, areas = pieces(net, layer, terms)
        except AntennaError as error:
            fail("pin %s: %s" % (bterm.getName(), error))
        piece = root["pin"]
        members = [iterm for iterm, _ in terms[1:] if root[iterm] == piece]
        joined = sum(diffusion(iterm) for iterm in members)
        if joined > 0:
            if layer == level:
                return gate, joined
            break
        area = sum(gate_area(i.getMTerm()) or 0.0 for i in members if i.getMTerm().getIoType() == "INPUT")
        if area > 0:
            metal = areas.get(piece, 0) / float(dbu * dbu)
            candidate = area - metal / limit
            if candidate <= 0:
                fail("pin %s: the lane's own metal on its gates is over the ratio at routing level %d "
                     "(%.3f um2 on %.5f um2 of gate)" % (bterm.getName(), layer, metal, area))
            effective = candidate if effective is None else min(effective, candidate)
    if effective is None:
        return gate, 0.0
    return math.floor(effective * 1e5) / 1e5, 0.0


def figures(bterm):
    net = bterm.getNet()
    name = bterm.getName()
    if net is None:
        fail("pin %s has no net in the database" % name)
    gate = diff = 0.0
    drivers = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        master = mterm.getMaster()
        where = "%s/%s (%s)" % (iterm.getInst().getName(), mterm.getName(), master.getName())
        if master.getType() == DIODE:
            diff += largest(mterm.getDiffArea())
            continue
        if mterm.getIoType() == "INPUT":
            area = gate_area(mterm)
            if not area:
                fail("pin %s: %s has no ANTENNAGATEAREA in its LEF" % (name, where))
            gate += area
        elif mterm.getIoType() == "OUTPUT":
            area = largest(mterm.getDiffArea())
            if not area:
                fail("pin %s: driver %s has no ANTENNADIFFAREA in its LEF" % (name, where))
            diff += area
            drivers += 1
        else:
            fail("pin %s: %s is %s, which this script does not count" % (name, where, mterm.getIoType()))
    direction = bterm.getIoType()
    if direction == "INPUT" and drivers:
        fail("input pin %s is driven by %d cell pins inside the lane" % (name, drivers))
    if direction == "OUTPUT" and drivers != 1:
        fail("output pin %s has %d drivers inside the lane" % (name, drivers))
    if direction not in ("INPUT", "OUTPUT"):
        fail("pin %s is %s" % (name, direction))
    return gate, diff


def number(value):
    return ("%.5f" % value).rstrip("0").rstrip(".")


def read_lane(database):
    if not os.path.isfile(database):
        fail("missing %s" % database)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() in ("SIGNAL", "CLOCK"))
    tech = db.getTech()
    top_level = max(layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING")
    limit = ratio_limit(tech)
    dbu = block.getDbUnitsPerMicron()

    def pin_figures(name):
        gate, diff = figures(ports[name])
        if routed and (gate or diff):
            gate, diff = counted(ports[name], gate, diff, limit, top_level, dbu)
        return gate, diff
    return block, ports, routed, pin_figures


def lef_pins(lines):
    """{pin: (gate, diff)} as the LEF states them, for signal pins"""
    stated = {}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            stated[pin] = ["", ""]
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            del stated[pin]
            pin = None
        elif pin and words[:1] == ["ANTENNAGATEAREA"]:
            stated[pin][0] = words[1]
        elif pin and words[:1] == ["ANTENNADIFFAREA"]:
            stated[pin][1] = words[1]
    return stated


def check(database, lef):
    """fails unless each signal pin of LEF states the figures that this script writes from DATABASE"""
    if not os.path.isfile(lef):
        fail("missing %s" % lef)
    block, ports, routed, pin_figures = read_lane(database)
    if not routed:
        fail("%s holds no routed net: the lane's wire cannot be counted" % database)
    stated = lef_pins(open(lef).read().splitlines())
    wrong = []
    for name in sorted(ports):
        if name not in stated:
            wrong.append("%s: not in the LEF" % name)
            continue
        gate, diff = pin_figures(name)
        want = [number(gate) if gate else "", number(diff) if diff else ""]
        if stated[name] != want:
            wrong.append("%s: LEF gate %s diffusion %s, the lane's wire counted gives gate %s diffusion %s"
                         % (name, stated[name][0] or "none", stated[name][1] or "none", want[0] or "none",
                            want[1] or "none"))
    for line in wrong[:10]:
        print("  " + line)
    if wrong:
        fail("lane antenna view: %d of %d pins of %s do not count the lane's wire as %s gives it"
             % (len(wrong), len(ports), lef, database))
    print("PASS lane antenna view: the %d signal pins of %s state the figures of %s with the lane's wire counted"
          % (len(ports), lef, database))


def main():
    if sys.argv[1:2] == ["--check"]:
        if len(sys.argv) != 4:
            fail("usage: lef_antenna.py --check DATABASE LEF")
        check(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 4:
        fail("usage: lef_antenna.py DATABASE SOURCE_LEF TARGET_LEF")
    database, source, target = sys.argv[1:4]
    if not os.path.isfile(source):
        fail("missing %s" % source)
    block, ports, routed, pin_figures = read_lane(database)
    note = NOTE_ROUTED if routed else NOTE_UNROUTED
    if not routed:
        print("note: %s holds no routed net, so the lane's own wire is not counted" % database)

    lines = [line for line in open(source).read().splitlines() if line not in NOTES]
    if not any(line.startswith("MACRO %s" % block.getName()) for line in lines):
        fail("%s holds no macro %s" % (source, block.getName()))

    # a pin's figures go right after its DIRECTION and USE lines, any older ones are dropped
    out = [note]
    seen = set()
    unread = []
    lowered = 0
    pin = None
    signal = False
    pending = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, signal, pending = words[1], True, None
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            signal = False
        elif pin and words and words[0].startswith("ANTENNA"):
            continue
        elif pin and signal and words[:1] == ["PORT"] and pending is None:
            if pin not in ports:
                fail("LEF pin %s is not in the database %s" % (pin, database))
            seen.add(pin)
            gate, diff = pin_figures(pin)
            if routed and (gate, diff) != figures(ports[pin]):
                lowered += 1
            if not gate and not diff:
                unread.append(pin)
            pending = []
            indent = re.match(r"\s*", line).group(0)
            if diff:
                pending.append("%sANTENNADIFFAREA %s ;" % (indent, number(diff)))
            if gate:
                pending.append("%sANTENNAMODEL OXIDE1 ;" % indent)
                pending.append("%sANTENNAGATEAREA %s ;" % (indent, number(gate)))
            out.extend(pending)
        out.append(line)

    missing = sorted(set(ports) - seen)
    if missing:
        fail("%d database pins have no PORT in %s, first %s" % (len(missing), source, missing[0]))

    if unread:
        print("note: %d unread inputs without figures: %s" % (len(unread), " ".join(unread)))
    partial = target + ".part"
    with open(partial, "w") as stream:
        stream.write("\n".join(out) + "\n")
    os.replace(partial, target)
    print("lef_antenna: %d pins of %s with antenna figures (%d changed by the lane's wire), written to %s"
          % (len(seen) - len(unread), block.getName(), lowered, target))


if __name__ == "__main__":
    main()
