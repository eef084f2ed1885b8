"""Cells of a placed or routed level by kind.

Usage: openroad -python flow/cell_kinds.py ODB [REPORT]
"""
import collections
import re
import sys

from openroad import Design, Tech

KINDS = [
    ("macros", lambda name, master, inst: inst.getMaster().isBlock()),
    ("fill and tap", lambda name, master, inst: re.match(r"sg13g2_(fill|decap)", master) is not None),
    ("antenna diodes", lambda name, master, inst: master == "sg13g2_antennanp"),
    ("tie cells", lambda name, master, inst: master.startswith("sg13g2_tie")),
    ("lockup latches", lambda name, master, inst: name.startswith("scan_lockup")),
    ("clock gates", lambda name, master, inst: re.match(r"sg13g2_(s?lgcp)", master) is not None),
    ("flip-flops and latches", lambda name, master, inst: re.match(r"sg13g2_(s?df|dl[lh])", master) is not None),
    ("clock tree", lambda name, master, inst: re.match(r"(clkbuf|delaybuf|clkload|wire\d|max_length)", name) is not None
     and clock_net(inst)),
    ("hold buffers", lambda name, master, inst: name.startswith("hold") or master.startswith("sg13g2_dlygate")),
    ("repeaters", lambda name, master, inst: re.match(r"sg13g2_(buf|inv)", master) is not None),
    ("logic", lambda name, master, inst: True),
]


def clock_net(inst):
    return any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms() if iterm.isOutputSignal()) or inst.getName().startswith(("clkbuf", "delaybuf"))


tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
counts = collections.Counter()
areas = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    for kind, test in KINDS:
        if test(inst.getName(), master.getName(), inst):
            counts[kind] += 1
            areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
            break
lines = ["%-24s %8s %12s" % ("kind", "cells", "area (um2)")]
for kind, _ in KINDS:
    lines.append("%-24s %8d %12.0f" % (kind, counts[kind], areas[kind]))
functional = sum(counts[k] for k, _ in KINDS if k not in ("macros", "fill and tap"))
lines.append("%-24s %8d" % ("cells without fill", functional))
text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if len(sys.argv) > 2:
    open(sys.argv[2], "w").write(text)
