"""Writes bad cases for scripts/check_pins_budgets.py from the integration guide as it stands.

Run by 'make check-pins-budgets-selftest' as python3 tests/cases/pins_budgets_bad.py GUIDE FOLDER. It writes
FOLDER/swapped.rst, with grd_valid and grd_ready swapped in the north pin order, FOLDER/layers.rst, with the
west pins' layers swapped in the first row of the west pin table, FOLDER/budget.rst, with the
lane's input budget at 55% instead of 60%, and two folders of flat timing reports: FOLDER/flat, in which
u_lane2's functional outputs have 0.2 ns less setup slack in func than the lane alone, and FOLDER/flat_scan,
in which u_lane1's scan outputs have 0.1 ns less hold slack in scan_shift than the lane alone.
"""

import re
import sys
from pathlib import Path

guide, folder = Path(sys.argv[1]), Path(sys.argv[2])
folder.mkdir(parents=True, exist_ok=True)
text = guide.read_text()

ranks = re.compile(r"^(   3     grd_valid +out +\S+)\n(   4     grd_ready +in +\S+)$", re.M)
swapped, count = ranks.subn(lambda m: m.group(2).replace(" 4 ", " 3 ", 1) + "\n" + m.group(1).replace(" 3 ", " 4 ", 1),
                            text)
if count != 1:
    sys.exit("pins_budgets_bad: no grd_valid and grd_ready rows in %s" % guide)
(folder / "swapped.rst").write_text(swapped)

west = text.index(".. table:: West pins")
row = re.search(r"^   apb_psel +in +(\S+)$", text[west:], re.M)
if row is None:
    sys.exit("pins_budgets_bad: no apb_psel row in the west pin table of %s" % guide)
cell = row.group(1)
swap = "/".join(reversed(cell.split("/"))) if "/" in cell else ("Metal5" if cell != "Metal5" else "Metal3")
start = west + row.start(1)
(folder / "layers.rst").write_text(text[:start] + swap + text[start + len(cell):])

lane = text[text.index(".. table:: Lane port budgets"):]
row = re.search(r"^   in +clk +both +60% .*$", lane, re.M)
if row is None:
    sys.exit("pins_budgets_bad: no lane input row at 60%% in %s" % guide)
start = text.index(".. table:: Lane port budgets") + row.start()
budget = text[:start] + row.group(0).replace("60%", "55%") + text[start + len(row.group(0)):]
(folder / "budget.rst").write_text(budget)

# port figures near those of the release layouts: input and output counts, setup in and out at slow, hold in and out at fast
ALONE = {"func": {"functional": "167 142 1.491 1.717 0.120 0.127", "scan": "2 2 1.985 2.096 0.161 0.272"},
         "scan_shift": {"functional": "167 142 14.011 14.237 0.120 0.127", "scan": "2 2 14.505 14.616 0.161 0.271"}}
FLAT = {"func": {"functional": "167 142 1.795 2.053 0.367 0.165", "scan": "2 2 none 0.359 none 0.735"},
        "scan_shift": {"functional": "167 142 33.096 33.353 0.367 0.165", "scan": "2 2 16.009 16.009 0.607 0.607"}}


def reports(name, bad_lane, mode, ports, bad_values):
    cases = folder / name
    cases.mkdir(exist_ok=True)
    for level, lanes in (("lane", ["grd_lane"]), ("top", ["u_lane%d" % index for index in range(4)])):
        for each in ("func", "scan_shift"):
            for corner in ("slow", "fast"):
                lines = ["session grd_%s %s %s" % (level, each, corner), "summary 0.5 0.0 0.05 0.0"]
                for lane in lanes:
                    for kind in ("functional", "scan"):
                        values = (ALONE if level == "lane" else FLAT)[each][kind]
                        if (lane, each, kind) == (bad_lane, mode, ports):
                            values = bad_values
                        lines.append("ports %s %s %s" % (lane, kind, values))
                (cases / ("%s_%s_%s.txt" % (level, each, corner))).write_text("\n".join(lines + ["end", ""]))


reports("flat", "u_lane2", "func", "functional", "167 142 1.795 1.517 0.367 0.165")
reports("flat_scan", "u_lane1", "scan_shift", "scan", "2 2 16.009 16.009 0.607 0.171")
