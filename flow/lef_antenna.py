import os
import re
import sys

import odb

NOTE = ("# antenna figures of the signal pins added by flow/lef_antenna.py from the lane's database: gate area of "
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


def main():
    database, source, target = sys.argv[1:4]
    for path in (database, source):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}

    lines = [line for line in open(source).read().splitlines() if line != NOTE]
    if not any(line.startswith("MACRO %s" % block.getName()) for line in lines):
        fail("%s holds no macro %s" % (source, block.getName()))

    # a pin's figures go right after its DIRECTION and USE lines, any older ones are dropped
    out = [NOTE]
    seen = set()
    unread = []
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
            gate, diff = figures(ports[pin])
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
    print("lef_antenna: %d pins of %s with antenna figures, written to %s" % (len(seen) - len(unread), block.getName(), target))


if __name__ == "__main__":
    main()
