"""Count the signals that cross the spine's horizontal cuts of a placed top, by group.

Usage: openroad -python flow/cut_count.py DB OUTLINE_JSON [REPORT]

A net crosses the cut at height y when it has pins both above and below y. Each crossing net is put in a group
by the registers, ports and lane pins that it reaches through logic, both ways: the sample broadcast (the
dispatcher's outputs and the lanes' sample inputs), the drain (the stations' beat chains and the lanes' drain
outputs), the configuration (the configuration registers and the lanes' configuration inputs), control (resets,
scan enable, the handshakes with the lanes and stations) and local (logic of one unit whose cells sit on both
sides of the cut).
"""
import json
import re
import sys

from openroad import Design, Tech

db_path, outline_path = sys.argv[1:3]
report = sys.argv[3] if len(sys.argv) > 3 else None
tech = Tech()
design = Design(tech)
design.readDb(db_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
outline = json.load(open(outline_path))
spine = outline["spine"]
strip = outline["strip"]
channel = outline["channels"][0]

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl)")


def ends(net, forward, limit=60):
    """Names of the registers, ports and lane pins that a net reaches through logic."""
    found = set()
    queue = [net]
    seen = {net.getName()}
    while queue and len(seen) < limit:
        current = queue.pop()
        for bterm in current.getBTerms():
            if (bterm.getIoType() == "INPUT") != forward:
                found.add(bterm.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal() != forward:
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                found.add("lane:" + iterm.getMTerm().getName())
                continue
            if SEQUENTIAL.match(master.getName()):
                found.add(inst.getName())
                continue
            for other in inst.getITerms():
                following = other.getNet()
                if following is None or other.isInputSignal() == forward or following.getSigType() != "SIGNAL":
                    continue
                if following.getName() not in seen:
                    seen.add(following.getName())
                    queue.append(following)
    return found


GROUPS = [
    ("broadcast", r"lane:smp_valid|lane:smp_data|dispatch_|smp_data|smp_valid|sample"),
    ("drain", r"lane:drn_valid|lane:drn_beat|lane:drn_data|north_data|north_beat|north_valid|south_data|"
              r"south_beat|south_valid|chain|merge|drn_data|drn_beat"),
    ("configuration", r"lane:cfg_|lane:kw_|kw_|cfg_"),
    ("control", r"lane:|rst_n|reset|scan_en|ready|credit|grant|drn_req|tile_done|clearing|busy|empty|open"),
]


def group(net):
    names = " ".join(sorted(ends(net, False) | ends(net, True)))
    for label, pattern in GROUPS:
        if re.search(pattern, names):
            return label
    return "local"


def points(net):
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        if iterm.getInst().getMaster().isBlock():
            ok, x, y = iterm.getAvgXY()
            if ok:
                yield x, y
                continue
        yield (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            yield (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
        continue
    pts = list(points(net))
    if len(pts) < 2:
        continue
    nets.append((net, min(p[1] for p in pts), max(p[1] for p in pts)))

# without a strip, the first cut lies at the top of the north lanes' pins
top = strip[1] if strip else outline["lanes"]["u_lane0"][1] + 1204.0
cuts = {
    "below the north strip" if strip else "above the north pins": top - 1.0,
    "north lanes, middle": (top + channel[3]) / 2 if strip else outline["spine_cut_y"],
    "channel": (channel[1] + channel[3]) / 2,
    "south lanes, middle": (channel[1] + spine[1]) / 2,
}
lines = []
groups = ["broadcast", "drain", "configuration", "control", "local"]
lines.append("%-24s %9s " % ("cut", "y (um)") + " ".join("%13s" % g for g in groups) + " %6s" % "total")
busiest = None
for label, y in cuts.items():
    at = int(y * dbu)
    counts = dict.fromkeys(groups, 0)
    examples = {g: [] for g in groups}
    for net, low, high in nets:
        if low < at < high:
            g = group(net)
            counts[g] += 1
            if len(examples[g]) < 6:
                examples[g].append(net.getName())
    total = sum(counts.values())
    lines.append("%-24s %9.1f " % (label, y) + " ".join("%13d" % counts[g] for g in groups) + " %6d" % total)
    if busiest is None or total > busiest[1]:
        busiest = (label, total, examples)
lines.append("busiest cut: %s, %d signals" % (busiest[0], busiest[1]))
for g, names in busiest[2].items():
    lines.append("  %s: %s" % (g, " ".join(names)))
text = "\n".join(lines) + "\n"
sys.stdout.write(text)
if report:
    open(report, "w").write(text)
