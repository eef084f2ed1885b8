#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

ROW = 3.78
SITE = 0.48


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_cells(path, module):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule", text, re.S).group(1)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    bit = re.compile(r"\\\S+|[^\s{},]+")
    cells = []
    for match in instance.finditer(body):
        master = match.group(1)
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = [(port, net) for port, nets in pin.findall(match.group(3)) for net in bit.findall(nets)]
        cells.append((master, match.group(2), pins))
    return cells


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


# the area as the first placement sees it: ABC's buffers removed, each flop as its scan twin
def cell_area(cells, sizes, scan_map, tie_fanout=None):
    loads = {}
    buffers = {}
    ties = []
    area = 0.0
    counts = {"cells": 0, "buffers_removed": 0, "flops": 0, "ties": 0, "tied_pins": 0}
    for master, _, pins in cells:
        if master.startswith("sg13g2_buf_"):
            buffers.setdefault(dict(pins)["A"], []).append(dict(pins)["X"])
        for port, net in pins:
            if port not in ("X", "L_HI", "L_LO") and not master.startswith("sg13g2_buf_"):
                loads[net] = loads.get(net, 0) + 1
        if master.startswith("sg13g2_tie"):
            ties.append((master, pins[0][1]))
            continue
        if master.startswith("sg13g2_buf_"):
            counts["buffers_removed"] += 1
            continue
        if master in scan_map:
            counts["flops"] += 1
            master = scan_map[master]
        if master not in sizes:
            continue
        width, height = sizes[master]
        if height > ROW * 2:
            continue
        area += width * height
        counts["cells"] += 1

    # once the buffers are gone, each pin that a tie cell reaches gets a tie cell of its own, and where the
    # flow shares them (flow/share_ties.py), pins share a cell up to the fanout. Sharing keeps to nearby pins,
    # so the flow places somewhat more than this count, which is its least.
    def tied_pins(net):
        return loads.get(net, 0) + sum(tied_pins(output) for output in buffers.get(net, []))

    for master, net in ties:
        pins = tied_pins(net)
        counts["tied_pins"] += pins
        count = math.ceil(pins / tie_fanout) if tie_fanout else pins
        width, height = sizes[master]
        area += count * width * height
        counts["ties"] += count
    counts["cells"] += counts["ties"]
    return area, counts


def lane_outline(args, sizes, area, counts):
    sram2p = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    sram1p = sizes["RM_IHPSG13_1P_256x32_c2_bm_bist"]
    macro_area = 4 * sram2p[0] * sram2p[1] + sram1p[0] * sram1p[1]
    core_width = round_up(2 * sram2p[0] + args.sram_gap, SITE)
    core_height = round_up((area + macro_area) / args.utilization / core_width, ROW)
    band_least = sram1p[1] + 4 * args.sram_halo
    core_height = max(core_height, round_up(2 * sram2p[1] + band_least, ROW))
    margin_x = args.margin_x
    margin_y = args.margin_y
    die = [0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y]
    core = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]
    return {
        "die": die,
        "core": core,
        "cell_area_um2": round(area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round((area + macro_area) / (core_width * core_height), 4),
        "band": [core[1] + sram2p[1], core[3] - sram2p[1]],
        **counts,
    }


def top_outline(args, sizes, area, counts):
    lane_width, lane_height = sizes["grd_lane"]
    strip = round_up(args.strip_height, ROW)
    band = round_up(args.band_height, ROW)
    channel = math.floor(args.channel / ROW) * ROW
    # spine width from the busiest cut: Metal2, Metal4 and TopMetal1 run north
    tracks_per_um = 2 / 0.48 + 1 / 2.28
    strap_tracks = 2 * (2 + 2 * math.ceil(2.2 / 0.48))
    usable = args.track_use * tracks_per_um - strap_tracks / args.strap_pitch
    spine_cut = args.spine_signals / usable
    # spine width from the top logic, which fills the strip and the spine
    logic_area = area / args.utilization
    spine_height = 2 * lane_height + channel + band
    spine_logic = (logic_area - strip * 2 * lane_width) / (strip + spine_height)
    if args.spine_width:
        spine = round_up(args.spine_width, SITE)
    else:
        spine = round_up(max(spine_cut, spine_logic), SITE)
    core_width = 2 * lane_width + spine
    core_height = 2 * lane_height + channel + band + strip
    # the south margin holds no pins: it may be narrower than the north one, which the west pins share
    south_margin = args.margin_y if args.margin_south is None else args.margin_south
    core = [args.margin_x, south_margin, args.margin_x + core_width, south_margin + core_height]
    die = [0.0, 0.0, core_width + 2 * args.margin_x, core_height + south_margin + args.margin_y]
    west = core[0]
    east = core[0] + lane_width + spine
    south = core[1]
    north = core[1] + lane_height + channel
    lane_top = north + lane_height
    logic_region = strip * core_width + spine * spine_height
    outline = {
        "die": die,
        "core": core,
        "cell_area_um2": round(area, 1),
        "spine": [west + lane_width, core[1], east, core[3] - strip],
        "strip": [core[0], core[3] - strip, core[2], core[3]] if strip else None,
        "channels": [[west, south + lane_height, west + lane_width, north],
                     [east, south + lane_height, east + lane_width, north]],
        # plain bands over the north lanes, for the west pins' wires where there is no strip
        "bands": [[west, lane_top, west + lane_width, lane_top + band],
                  [east, lane_top, east + lane_width, lane_top + band]] if band else [],
        # the west pins sit beside the strip, or else beside the band and the margin above it
        "west_pins": [core[3] - strip, core[3]] if strip else [lane_top, die[3]],
        # the cut counted against the spine's tracks: under the strip, or at the north lanes' middle
        "spine_cut_y": core[3] - strip if strip else north + lane_height / 2,
        "lanes": {
            "u_lane0": [west, north, "R0"],
            "u_lane1": [east, north, "MY"],
            "u_lane2": [west, south, "R0"],
            "u_lane3": [east, south, "MY"],
        },
        "spine_width_cut_um": round(spine_cut, 1),
        "spine_width_logic_um": round(spine_logic, 1),
        "spine_signals": args.spine_signals,
        "spine_tracks": round(spine * args.track_use * tracks_per_um - strap_tracks * spine / args.strap_pitch, 1),
        "utilization": round(area / logic_region, 4),
        "die_area_um2": round((die[2] - die[0]) * (die[3] - die[1]), 1),
        **counts,
    }
    return outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-map", nargs="*", default=[])
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--margin-x", type=float, default=4.8)
    parser.add_argument("--margin-y", type=float, default=3.78)
    parser.add_argument("--margin-south", type=float, default=None)
    parser.add_argument("--sram-halo", type=float, default=40)
    parser.add_argument("--sram-gap", type=float, default=40)
    parser.add_argument("--strip-height", type=float, default=100)
    parser.add_argument("--channel", type=float, default=20)
    parser.add_argument("--band-height", type=float, default=0)
    parser.add_argument("--spine-width", type=float, default=0)
    parser.add_argument("--spine-signals", type=int, default=333)
    parser.add_argument("--track-use", type=float, default=0.7)
    parser.add_argument("--strap-pitch", type=float, default=75.6)
    parser.add_argument("--tie-fanout", default="none", help="pins a shared tie cell serves, or none")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    scan_map = dict(pair.split(":") for pair in args.scan_map)
    tie_fanout = None if args.tie_fanout == "none" else int(args.tie_fanout)
    area, counts = cell_area(netlist_cells(args.netlist, args.level), sizes, scan_map, tie_fanout)
    if args.level == "grd_lane":
        outline = lane_outline(args, sizes, area, counts)
    else:
        outline = top_outline(args, sizes, area, counts)

    Path(args.json).write_text(json.dumps(outline, indent=2) + "\n")
    with open(args.tcl, "w") as tcl:
        tcl.write("set die_area {%s}\n" % " ".join("%.3f" % v for v in outline["die"]))
        tcl.write("set core_area {%s}\n" % " ".join("%.3f" % v for v in outline["core"]))
    print(json.dumps({k: v for k, v in outline.items() if not isinstance(v, (list, dict))}))


if __name__ == "__main__":
    main()
