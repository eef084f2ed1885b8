"""Writes bad cases for scripts/check_pins_budgets.py from the integration guide as it stands.

Run by 'make check-pins-budgets-selftest' as python3 tests/cases/pins_budgets_bad.py GUIDE FOLDER. It writes
FOLDER/swapped.rst, with grd_valid and grd_ready swapped in the north pin order, FOLDER/budget.rst, with the
lane's input budget at 55% instead of 60%, and FOLDER/flat with flat timing reports in which u_lane2's output
paths have 0.2 ns less setup slack than the lane alone.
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

lane = text[text.index(".. table:: Lane port budgets"):]
row = re.search(r"^   in +clk +both +60% .*$", lane, re.M)
if row is None:
    sys.exit("pins_budgets_bad: no lane input row at 60%% in %s" % guide)
start = text.index(".. table:: Lane port budgets") + row.start()
budget = text[:start] + row.group(0).replace("60%", "55%") + text[start + len(row.group(0)):]
(folder / "budget.rst").write_text(budget)

flat = folder / "flat"
flat.mkdir(exist_ok=True)
alone = {"slow": "1.491 1.717 0.707 0.373 0.390 0.273", "fast": "2.519 2.681 5.490 0.120 0.127 0.057"}
lanes = {"slow": "1.906 1.800 0.707 1.297 0.552 0.299", "fast": "5.825 3.253 5.498 0.465 0.214 0.065"}
worse = {"slow": "1.690 1.517 0.707 1.224 0.510 0.300", "fast": lanes["fast"]}
for corner in ("slow", "fast"):
    (flat / ("lane_func_%s.txt" % corner)).write_text(
        "session grd_lane func %s\nsummary 0.5 0.0 0.05 0.0\nlane grd_lane %s\nend\n" % (corner, alone[corner]))
    rows = ["lane u_lane%d %s" % (index, worse[corner] if index == 2 else lanes[corner]) for index in range(4)]
    (flat / ("top_func_%s.txt" % corner)).write_text(
        "session grd_top func %s\nsummary 0.5 0.0 0.05 0.0\n%s\nend\n" % (corner, "\n".join(rows)))
