"""Nearby pins of one tie kind share a tie cell.

Usage: openroad -python flow/share_ties.py IN_ODB OUT_ODB FANOUT DISTANCE_UM   (FANOUT none: no change)

Every flip-flop of the kit has a reset pin, and repair_tie_fanout gives each tied pin a tie cell of its own:
4,353 at the top, one beside nearly every flip-flop (top-final-4). Ties within DISTANCE of each other share
one cell, up to FANOUT pins, and the emptied cells are removed before placement is legalized.
"""
import collections
import sys

import odb
from openroad import Design, Tech

source, target, fanout, distance = (sys.argv[1:] + ["0"])[:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()



def output_net(inst):
    return next(i for i in inst.getITerms() if i.getMTerm().getIoType() == "OUTPUT").getNet()


removed = 0
if fanout != "none":
    fanout = int(fanout)
    reach = round(float(distance) * block.getDbUnitsPerMicron())
    for master in ("sg13g2_tiehi", "sg13g2_tielo"):
        ties = [(inst.getName(), *inst.getLocation(), inst) for inst in block.getInsts()
                if inst.getMaster().getName() == master]
        buckets = collections.defaultdict(list)
        for tie in ties:
            buckets[(tie[1] // reach, tie[2] // reach)].append(tie)
        gone = set()
        for name, x, y, keeper in ties:
            if name in gone:
                continue
            net = output_net(keeper)
            if net is None or net.getBTerms():
                continue
            loads = len(net.getITerms()) - 1
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other_name, ox, oy, inst in buckets.get((x // reach + dx, y // reach + dy), []):
                        if other_name == name or other_name in gone or abs(ox - x) + abs(oy - y) > reach:
                            continue
                        other = output_net(inst)
                        if other is None or other.getBTerms():
                            continue
                        moving = [i for i in other.getITerms() if i.getInst().getName() != other_name]
                        if loads + len(moving) > fanout:
                            continue
                        for iterm in moving:
                            iterm.disconnect()
                            iterm.connect(net)
                        loads += len(moving)
                        gone.add(other_name)
                        odb.dbInst_destroy(inst)
                        odb.dbNet_destroy(other)
                        removed += 1
print("tie cells shared: %d removed" % removed)
design.writeDb(target)
