"""The lane flow's copy of an SRAM's LEF, with the SRAM's own wire counted in each input's gate area.

The kit's SRAM abstract states, for each input pin, the gate area behind it (ANTENNAGATEAREA) and the metal
inside the SRAM from the pin to that gate (ANTENNAPARTIALMETALAREA). check_antennas counts no partial metal
area (a pin's partial area raised to 500 um2 gave the same ratios), so the lane's antenna check and repair,
and sign-off's, see no metal inside the SRAM. The antenna rule's cumulative ratio R (200 in the kit, the
smallest ANTENNACUMAREARATIO of the technology's metal layers) holds for the lane's metal A on a pin with
the SRAM's partial metal a over gate area g when A + a <= R * g, that is when A / (g - a / R) <= R. This
script writes a copy of the kit's LEF in which each ANTENNAGATEAREA of a pin with partial metal is g - a / R
(rounded down to 1e-5 um2), a being the pin's partial metal on all layers together (which overstates it for
the lower layers). Partial cut areas are left as they are, and so is every other line.

Run as: python3 sram_lef_antenna.py TECH_LEF KIT_LEF OUT_LEF, or with --check TECH_LEF KIT_LEF LEF, which fails
unless LEF is the copy that this script writes from KIT_LEF. The copy is written at build time into the build
folder; the kit's file is not changed.
"""
import math
import os
import re
import sys

NOTE = ("# written by flow/sram_lef_antenna.py from the kit's LEF: each input's ANTENNAGATEAREA is net of the "
        "SRAM's ANTENNAPARTIALMETALAREA over the cumulative antenna ratio %s")


def fail(text):
    print("FAIL sram lef antenna: " + text)
    sys.exit(1)


def ratio_limit(tech_lef):
    ratios = []
    layer, routing = None, False
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
        elif layer and routing and words[:1] == ["ANTENNACUMAREARATIO"]:
            ratios.append(float(words[1]))
    if not ratios:
        fail("%s states no ANTENNACUMAREARATIO on a routing layer" % tech_lef)
    return min(ratios)


def number(value):
    return ("%.5f" % value).rstrip("0").rstrip(".")


def counted(tech_lef, kit_lef):
    limit = ratio_limit(tech_lef)
    lines = open(kit_lef).read().splitlines()
    out = [NOTE % number(limit)]
    pins = changed = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] != ["PIN"]:
            out.append(line)
            index += 1
            continue
        name = words[1]
        end = index + 1
        while end < len(lines) and lines[end].split()[:2] != ["END", name]:
            end += 1
        if end == len(lines):
            fail("pin %s of %s has no END" % (name, kit_lef))
        body = lines[index:end + 1]
        pins += 1
        partial = 0.0
        for text in body:
            match = re.match(r"\s*ANTENNAPARTIALMETALAREA\s+(\S+)\s+LAYER\s+\S+\s*;", text)
            if match:
                partial += float(match.group(1))
        for text in body:
            match = re.match(r"(\s*ANTENNAGATEAREA\s+)(\S+)(\s+LAYER\s+\S+\s*;.*)$", text)
            if match and partial > 0:
                gate = float(match.group(2))
                effective = math.floor((gate - partial / limit) * 1e5) / 1e5
                if effective <= 0:
                    fail("pin %s: the SRAM's own metal (%g um2) is over the ratio on %g um2 of gate" % (name, partial, gate))
                out.append(match.group(1) + number(effective) + match.group(3))
                changed += 1
            else:
                out.append(text)
        index = end + 1
    if not pins:
        fail("%s holds no pin" % kit_lef)
    return "\n".join(out) + "\n", pins, changed


def main():
    check = sys.argv[1:2] == ["--check"]
    args = sys.argv[2:] if check else sys.argv[1:]
    if len(args) != 3:
        fail("usage: sram_lef_antenna.py [--check] TECH_LEF KIT_LEF LEF")
    tech_lef, kit_lef, lef = args
    for path in (tech_lef, kit_lef) + ((lef,) if check else ()):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    text, pins, changed = counted(tech_lef, kit_lef)
    if check:
        if open(lef).read() != text:
            fail("%s is not %s with the SRAM's own wire counted in its gate areas" % (lef, kit_lef))
        print("PASS sram lef antenna: %s is %s with %d gate areas net of the SRAM's own wire" % (lef, kit_lef, changed))
        return
    os.makedirs(os.path.dirname(os.path.abspath(lef)), exist_ok=True)
    partial = lef + ".part"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, lef)
    print("sram_lef_antenna: %s, %d pins, %d gate areas net of the SRAM's own wire, written to %s"
          % (os.path.basename(kit_lef), pins, changed, lef))


main()
