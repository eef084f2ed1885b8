"""Writes a small block's views for scripts/check_top_views.py: a good set, a fast view with the slow view's
delays, and abstracts with a pin missing, the wrong size, an unobstructed layer, the core margins left open
and the west pins enclosed. Run by 'make top-views-selftest' with the output folder as its argument.
"""

import sys
from pathlib import Path

CORNERS = {"slow": 1.0, "typ": 0.65, "fast": 0.43}

TABLE = """        {table}(template_1) {{
          index_1("0.00100,  0.02340,  0.03900");
          values("{values}");
        }}
"""

ARC = """      timing() {{
        related_pin : "{clock}";
        timing_type : rising_edge;
{tables}      }}
"""

PIN = """    pin("{name}") {{
      direction : output;
      capacitance : 0.0050;
{arcs}    }}
"""


def liberty(name, scale):
    def arc(clock, delay):
        tables = "".join(TABLE.format(table=table, values=",".join("%.5f" % (scale * (delay + step * 0.05))
                                                                  for step in range(3)))
                         for table in ("cell_rise", "cell_fall"))
        return ARC.format(clock=clock, tables=tables)

    pins = PIN.format(name="grd_valid", arcs=arc("clk", 6.8))
    bus = "".join(PIN.format(name="grd_data[%d]" % bit, arcs=arc("clk", 6.1 + 0.1 * bit)) for bit in range(2))
    pins += '    bus("grd_data") {\n      bus_type : grd_data;\n      direction : output;\n' + bus + "    }\n"
    pins += PIN.format(name="apb_pready", arcs=arc("pclk", 1.3))
    return ('library (%s) {\n  time_unit : "1ns";\n  cell ("grd_top") {\n    area : 100.000 \n'
            '    is_macro_cell : true;\n    pin("clk") {\n      direction : input;\n      clock : true;\n    }\n'
            '%s  }\n}\n' % (name, pins))


PINS = ["clk", "pclk", "apb_pready", "grd_valid", "grd_data[0]", "grd_data[1]"]
SUPPLIES = {"VSS": ("GROUND", 20.0), "VDD": ("POWER", 40.0)}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SPACING = {"Metal1": 0.18, "TopMetal1": 1.64, "TopMetal2": 2.0}
WIDTH, HEIGHT = 120.0, 80.0
TECH = """LAYER {name}
  TYPE ROUTING ;
  WIDTH 0.2 ;
{spacing}END {name}

"""


def tech():
    text = ""
    for name in LAYERS:
        if name in SPACING:
            spacing = "  SPACING %g ;\n" % SPACING[name]
        else:
            spacing = ("  SPACINGTABLE\n  PARALLELRUNLENGTH 0.00 1.00 10.00\n  WIDTH 0.00 0.21 0.21 0.21\n"
                       "  WIDTH 10.0 0.21 0.24 0.60 ;\n")
        text += TECH.format(name=name, spacing=spacing)
    return text


# signal pins on Metal3 at the west edge, supply straps on TopMetal2 across the core, 5 um in from the die edges
def pin_shapes(pins):
    shapes = [(pin, "SIGNAL", "Metal3", (0, 70 - 2 * index, 1, 70.2 - 2 * index)) for index, pin in enumerate(pins)]
    shapes += [(name, use, "TopMetal2", (5, y, WIDTH - 5, y + 6)) for name, (use, y) in SUPPLIES.items()]
    return shapes


def openings(layer):
    holes = []
    for _, use, pin_layer, (x0, y0, x1, y1) in pin_shapes(PINS):
        if pin_layer == layer:
            spacing = SPACING.get(layer, 0.21)
            if use != "SIGNAL":
                x0, x1 = 0, WIDTH
            holes.append((max(x0 - spacing, 0), y0 - spacing, x1 + spacing, y1 + spacing))
    return holes


# the die less the openings, band by band
def cover(holes):
    cuts = sorted({0, HEIGHT} | {y for hole in holes for y in (hole[1], hole[3])})
    boxes = []
    for low, high in zip(cuts, cuts[1:]):
        x = 0
        for x0, _, x1, _ in sorted(hole for hole in holes if hole[1] <= low and hole[3] >= high):
            if x0 > x:
                boxes.append((x, low, x0, high))
            x = max(x, x1)
        if x < WIDTH:
            boxes.append((x, low, WIDTH, high))
    return boxes


def lef(pins, size, obstruction):
    text = "VERSION 5.8 ;\nMACRO grd_top\n  CLASS BLOCK ;\n  SIZE %s ;\n" % size
    for pin, use, layer, box in pin_shapes(pins):
        text += ("  PIN %s\n    DIRECTION INOUT ;\n    USE %s ;\n    PORT\n      LAYER %s ;\n"
                 "        RECT  %g %g %g %g ;\n    END\n  END %s\n" % ((pin, use, layer) + box + (pin,)))
    text += "  OBS\n"
    for layer, boxes in obstruction.items():
        text += "    LAYER %s ;\n" % layer
        text += "".join("     RECT  %.2f %.2f %.2f %.2f ;\n" % box for box in boxes)
    return text + "  END\nEND grd_top\nEND LIBRARY\n"


def design():
    pins = "".join("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;\n" % (pin, pin) for pin in PINS)
    pins += "".join("    - %s + NET %s + SPECIAL + DIRECTION INOUT + USE %s ;\n" % (name, name, use)
                    for name, (use, _) in SUPPLIES.items())
    routes = "".join("    %s %s 200 + SHAPE STRIPE ( 0 0 ) ( 0 80000 )\n" % ("+ ROUTED" if index == 0 else "NEW", layer)
                     for index, layer in enumerate(LAYERS))
    return ("VERSION 5.8 ;\nDESIGN grd_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 120000 80000 ) ;\n"
            "PINS %d ;\n%sEND PINS\nSPECIALNETS 1 ;\n- VDD\n%s  ;\nEND SPECIALNETS\n"
            "NETS 1 ;\n- grd_valid ( PIN grd_valid ) + ROUTED Metal2 ( 0 10 ) ( 50 10 ) ;\nEND NETS\nEND DESIGN\n"
            % (len(PINS) + len(SUPPLIES), pins, routes))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for corner, scale in CORNERS.items():
        (folder / ("grd_top_%s.lib" % corner)).write_text(liberty("grd_top_" + corner, scale))

    # the fast view with the slow corner's delays, as a session that loads both corners writes it
    (folder / "fast_as_slow.lib").write_text(liberty("grd_top_fast", CORNERS["slow"]))

    (folder / "grd_top.def").write_text(design())
    (folder / "tech.lef").write_text(tech())
    obstruction = {layer: cover(openings(layer)) for layer in LAYERS}
    (folder / "grd_top.lef").write_text(lef(PINS, "120 BY 80", obstruction))
    (folder / "pin_missing.lef").write_text(lef(PINS[:-1], "120 BY 80", obstruction))
    (folder / "size.lef").write_text(lef(PINS, "120 BY 78.4", obstruction))
    (folder / "open_layer.lef").write_text(lef(PINS, "120 BY 80", {layer: obstruction[layer] for layer in LAYERS[:-1]}))

    # every layer obstructed over the extent of the layout's shapes, as the abstract writer did: the south
    # and east core margins open, the west pins and the supply straps under the obstruction
    extent = [(0, 4.8, WIDTH - 5, HEIGHT)]
    (folder / "margins_open.lef").write_text(lef(PINS, "120 BY 80", {layer: extent for layer in LAYERS}))

    # openings everywhere but on Metal3, where the west pins lie
    enclosed = dict(obstruction, Metal3=[(0, 0, WIDTH, HEIGHT)])
    (folder / "pins_enclosed.lef").write_text(lef(PINS, "120 BY 80", enclosed))


if __name__ == "__main__":
    main()
