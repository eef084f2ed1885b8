import argparse
import re
import sys

import klayout.db as kdb

# where a placed block's own origin lands, by DEF orientation, within its placed box
ORIGIN = {"N": (0, 0), "FN": (1, 0), "S": (1, 1), "FS": (0, 1)}


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        fail("%s has no DESIGN, UNITS or rectangular DIEAREA" % path)
    scale = float(units.group(1))
    components = re.findall(r"^\s+- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    placed = [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in components]
    return design.group(1), [int(v) / scale for v in die.groups()], placed


def shape_count(cell, memo):
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layout = cell.layout()
    total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    for inst in cell.each_inst():
        total += inst.size() * shape_count(layout.cell(inst.cell_index), memo)
    memo[cell.cell_index()] = total
    return total


def top_cell(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def near(a, b):
    return all(abs(x - y) < 0.005 for x, y in zip(a, b))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-gds")
    parser.add_argument("--block-def")
    args = parser.parse_args()

    design, die, placed = read_def(args.def_file)
    layout, top = top_cell(args.gds)
    if top.name != design:
        fail("%s: top cell %s, the layout is %s" % (args.gds, top.name, design))
    box = top.dbbox()
    if top.is_empty() or box.empty():
        fail("%s: cell %s is empty" % (args.gds, design))
    if box.left < die[0] - 0.005 or box.bottom < die[1] - 0.005 or box.right > die[2] + 0.005 or box.top > die[3] + 0.005:
        fail("%s: %s reaches %s, outside the die %s" % (args.gds, design, box, die))
    shapes = shape_count(top, {})
    print("%s: %s, %.2f x %.2f um die, %d cells, %d shapes in its tree"
          % (args.gds, design, die[2] - die[0], die[3] - die[1], layout.cells(), shapes))

    if not args.block_gds:
        return

    # the merged block: present, laid out, the same tree as its own GDS, placed where the DEF puts it
    block_name, block_die, _ = read_def(args.block_def)
    own_layout, own = top_cell(args.block_gds)
    if own.name != block_name:
        fail("%s: top cell %s, the block is %s" % (args.block_gds, own.name, block_name))
    merged = layout.cell(block_name)
    if merged is None:
        fail("%s holds no cell %s" % (args.gds, block_name))
    merged_shapes = shape_count(merged, {})
    own_shapes = shape_count(own, {})
    if merged.is_empty() or merged_shapes == 0:
        fail("%s: cell %s is empty" % (args.gds, block_name))
    if merged_shapes != own_shapes or merged.dbbox() != own.dbbox():
        fail("%s: %s has %d shapes in %s, its own GDS %d in %s" % (args.gds, block_name, merged_shapes,
                                                                  merged.dbbox(), own_shapes, own.dbbox()))

    width, height = block_die[2] - block_die[0], block_die[3] - block_die[1]
    expected = {}
    for name, master, x, y, orient in placed:
        if master != block_name:
            continue
        if orient not in ORIGIN:
            fail("%s is placed %s, which this check does not handle" % (name, orient))
        step = ORIGIN[orient]
        expected[name] = ((x, y, x + width, y + height), (x + step[0] * width, y + step[1] * height))
    found = []
    for inst in top.each_inst():
        if inst.cell_index != merged.cell_index():
            continue
        if inst.is_regular_array():
            fail("%s: %s is placed as an array" % (args.gds, block_name))
        corner = inst.dcplx_trans * kdb.DBox(*block_die)
        origin = inst.dcplx_trans * kdb.DPoint(block_die[0], block_die[1])
        found.append(((corner.left, corner.bottom, corner.right, corner.top), (origin.x, origin.y)))
    if len(found) != len(expected):
        fail("%s: %d instances of %s, the DEF places %d" % (args.gds, len(found), block_name, len(expected)))
    for name, (place, origin) in sorted(expected.items()):
        if not any(near(place, got[0]) and near(origin, got[1]) for got in found):
            fail("%s: no instance of %s at %s with its origin at %s, where the DEF places %s"
                 % (args.gds, block_name, place, origin, name))
    print("%s: %d instances of %s placed as in the DEF, %d shapes each, the same as %s"
          % (args.gds, len(found), block_name, merged_shapes, args.block_gds))


if __name__ == "__main__":
    main()
