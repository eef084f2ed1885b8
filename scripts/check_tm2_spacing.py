import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--boxes")
    args = parser.parse_args()

    # TopMetal2 from the GDS, or from the database's boxes (layer x0 y0 x1 y1 in um)
    layout = kdb.Layout()
    if args.gds:
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            sys.exit("FAIL %s has %d top cells" % (args.gds, len(layout.top_cells())))
        top = layout.top_cell()
        layer = layout.find_layer(*TOPMETAL2)
        if layer is None:
            sys.exit("FAIL %s has no TopMetal2 (134/0)" % args.gds)
        metal = kdb.Region(top.begin_shapes_rec(layer))
    elif args.boxes:
        layout.dbu = 0.001
        metal = kdb.Region()
        for line in open(args.boxes):
            name, *corners = line.split()
            if name == "TopMetal2":
                metal.insert(kdb.DBox(*map(float, corners)).to_itype(layout.dbu))
    else:
        sys.exit("FAIL give --gds or --boxes")
    metal.merge()
    if metal.is_empty():
        sys.exit("FAIL no TopMetal2 shapes found")

    # the kit's TM2.bR: lines wider than 5 um keep 5 um to any TopMetal2 beside them over more than 50 um.
    # The check runs unshielded, because the wide parts' own edges would otherwise hide a pair of wide straps.
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    found = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)), shielded=False,
                                   min_projection=int(round(RUN_UM / layout.dbu)) + 1)
    pairs = sorted({str(pair.bbox()): pair for pair in found.each()}.items())
    pairs = [pair for _, pair in pairs]
    print("TopMetal2: %d shapes, %d wider than %g um" % (metal.count(), wide.count(), WIDE_UM))
    for pair in pairs[:20]:
        box = pair.bbox().to_dtype(layout.dbu)
        print("FAIL %.2f um apart over %.2f um at (%.2f, %.2f) to (%.2f, %.2f)"
              % (pair.distance() * layout.dbu, max(box.width(), box.height()), box.left, box.bottom,
                 box.right, box.top))
    if pairs:
        print("FAIL check-tm2-spacing: %d places closer than %g um" % (len(pairs), SPACE_UM))
        sys.exit(1)
    print("PASS check-tm2-spacing: every TopMetal2 line wider than %g um keeps %g um over runs above %g um"
          % (WIDE_UM, SPACE_UM, RUN_UM))


if __name__ == "__main__":
    main()
