"""Antenna ratios of a merged GDS, with the metal and gates inside hardened blocks and SRAMs.

Usage: python3 scripts/check_antenna_gds.py --gds FILE --top CELL --work FOLDER [--threads N] [--timeout S]

check_antennas in the flow and in sign-off reads one level's database, and a hardened block's abstract holds
none of the metal inside it. The kit's own antenna deck reads the whole GDS but counts a driver or diode on a
net as soon as any metal joins it. This check runs a copy of the kit's deck, written at run time into FOLDER,
in which a diode or driver's diffusion counts for a layer only if metal up to that layer joins it to the gate:
the diode flag is cleared, and each layer's ratio is taken as 0 where a diffusion of more than 0.16 um2 is
joined at that layer. Every marker of that copy is a failure; a gate that fails at several layers is reported
once, at the first, with its cumulative ratio there. The deck's limits are the kit's (Ant.b 200, Ant.d 20).

Exit status 0 when the copy of the deck ran to its end and reported no marker, 1 otherwise.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
# the three edits, each of which must match the kit's deck exactly once
EDITS = [
    (re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
    (re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
    (re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)
LAST_RULE = "Executing rule Ant.i"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
SHOWN = 40


def fail(text):
    print("FAIL antenna-gds: " + text)
    sys.exit(1)


def write_deck(pdk_root, path):
    folder = os.path.join(pdk_root, DECK_FOLDER)
    source = os.path.join(folder, "antenna.drc")
    if not os.path.isfile(source):
        fail("the kit's antenna deck %s is missing" % source)
    text = open(source).read()
    for pattern, replacement in EDITS:
        count = len(pattern.findall(text))
        if count != 1:
            fail("the kit's antenna deck holds '%s' %d times, where the strict copy expects it once"
                 % (pattern.pattern.replace("\\", ""), count))
        text = pattern.sub(lambda _: replacement, text)
    if len(SCRIPT_DIR.findall(text)) != 1:
        fail("the kit's antenna deck does not set script_dir once")
    text = SCRIPT_DIR.sub(lambda _: "  script_dir = '%s'" % folder, text)
    with open(path, "w") as handle:
        handle.write(text)


def markers(report):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read the deck's report %s: %s" % (report, error))
    if root.tag != "report-database" or root.find("categories") is None:
        fail("%s is not a report of the deck" % report)
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.b_") for name in categories):
        fail("%s lists no Ant.b category, so the deck did not reach the metal ratios" % report)
    found = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        shape = None
        values = {}
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                shape = text.split(": ", 1)[1]
            else:
                fail("unparsed value '%s' of a %s marker in %s" % (text, category, report))
        if shape is None:
            fail("a %s marker in %s has no shape" % (category, report))
        found.append((category, cell, shape, values))
    return found


def where(shape):
    points = [tuple(float(v) for v in p.split(",")) for p in re.sub(r"[()]", "", shape).split(";")]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return "(%.2f, %.2f)" % ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        fail("no GDS %s" % args.gds)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.abspath(os.path.join(args.work, "strict_antenna.drc"))
    report = os.path.abspath(os.path.join(args.work, "antenna.lyrdb"))
    log = os.path.abspath(os.path.join(args.work, "antenna.log"))
    for old in (report, log):
        if os.path.exists(old):
            os.remove(old)
    write_deck(pdk_root, deck)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(args.gds), "-rd", "topcell=" + args.top,
               "-rd", "report=" + report, "-rd", "threads=%d" % args.threads]
    print("run: " + " ".join(command))
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail("the deck did not end within %d s (log %s)" % (args.timeout, log))
    except OSError as error:
        fail("cannot run klayout: %s" % error)
    text = open(log).read()
    if status != 0:
        fail("klayout exited with %d (log %s)" % (status, log))
    if LAST_RULE not in text:
        fail("the deck's log %s does not reach its last rule" % log)
    if not os.path.isfile(report):
        fail("the deck wrote no report %s" % report)

    found = markers(report)
    gates = {}
    others = []
    for category, cell, shape, values in found:
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.d") and layer in LAYERS:
            key = (cell, shape)
            order = LAYERS.index(layer)
            if key not in gates or order < gates[key][0]:
                ratio = values.get(CUMULATIVE.get(layer, ""), None)
                gates[key] = (order, rule, layer, ratio)
        else:
            others.append((category, cell, shape))
    print("strict antenna deck on %s (cell %s): %d markers, %d gates over the ratio, %d other markers"
          % (args.gds, args.top, len(found), len(gates), len(others)))
    rows = sorted(gates.items(), key=lambda item: -(item[1][3] or 0))
    for (cell, shape), (_, rule, layer, ratio) in rows[:SHOWN]:
        figure = "%.0f" % ratio if ratio is not None else "via ratio"
        print("  %s at %s: gate in cell %s at %s, cumulative ratio %s" % (rule, layer, cell, where(shape), figure))
    for category, cell, shape in others[:SHOWN]:
        print("  %s: cell %s at %s" % (category, cell, where(shape)))
    if found:
        fail("%d gates over the antenna ratio and %d other antenna markers in %s" % (len(gates), len(others), args.gds))
    print("PASS antenna-gds: no marker of the strict antenna deck in %s" % args.gds)


main()
