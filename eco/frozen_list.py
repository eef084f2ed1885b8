import argparse
import re
import sys

import odb

PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
BEGIN = "# frozen.except, written by eco/frozen_list.py from the ECO's start and final databases"


def cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        clocked = master.findMTerm("CLK") is not None or inst.getName().startswith("eco_clkbuf")
        found[inst.getName()] = (tuple(inst.getLocation()), inst.getOrient(), clocked)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_db")
    parser.add_argument("final_db")
    parser.add_argument("config")
    parser.add_argument("--update", action="store_true")
    args = parser.parse_args()

    start = cells(args.start_db)
    final = cells(args.final_db)
    removed = sorted(name for name in start if name not in final)
    moved = sorted(name for name in start if name in final and start[name][:2] != final[name][:2])
    clocked = sorted(name for name in final if name not in start and final[name][2])
    names = removed + moved + clocked
    print(f"frozen.except: {len(removed)} cells removed, {len(moved)} moved, {len(clocked)} added to the clock tree")

    text = open(args.config).read()
    lines = text.split("\n")
    if BEGIN not in lines:
        sys.exit(f"FAIL {args.config} has no line '{BEGIN}'")
    start_line = lines.index(BEGIN) + 1
    if not lines[start_line].startswith("except = ["):
        sys.exit(f"FAIL the line after '{BEGIN}' in {args.config} is not the except list")
    listed = lines[start_line][len("except = "):]
    wanted = "[" + ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in names) + "]"
    if listed == wanted:
        print(f"PASS {args.config} lists every cell that the ECO removed, moved or added to the clock tree")
        return
    if args.update:
        lines[start_line] = "except = " + wanted
        open(args.config, "w").write("\n".join(lines))
        print(f"{args.config}: frozen.except written again")
        return
    sys.exit(f"FAIL the frozen.except list of {args.config} is not the ECO's; write it again with "
             "make eco-frozen-list UPDATE=1 and commit it")


main()
