"""Writes a small block's views for scripts/check_top_views.py: a good set, a fast view with the slow view's
delays, and abstracts with a pin missing, the wrong size and an unobstructed layer. Run by
'make top-views-selftest' with the output folder as its argument.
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
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def lef(pins, size, layers):
    text = "VERSION 5.8 ;\nMACRO grd_top\n  CLASS BLOCK ;\n  SIZE %s ;\n" % size
    for pin in pins:
        text += ("  PIN %s\n    DIRECTION INOUT ;\n    PORT\n      LAYER Metal3 ;\n        RECT  0 10 1 10.2 ;\n"
                 "    END\n  END %s\n" % (pin, pin))
    text += "  OBS\n"
    for layer in layers:
        text += "    LAYER %s ;\n     RECT  0 0 120 80 ;\n" % layer
    return text + "  END\nEND grd_top\nEND LIBRARY\n"


def design():
    pins = "".join("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL ;\n" % (pin, pin) for pin in PINS)
    routes = "".join("    %s %s 200 + SHAPE STRIPE ( 0 0 ) ( 0 80000 )\n" % ("+ ROUTED" if index == 0 else "NEW", layer)
                     for index, layer in enumerate(LAYERS))
    return ("VERSION 5.8 ;\nDESIGN grd_top ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 120000 80000 ) ;\n"
            "PINS %d ;\n%sEND PINS\nSPECIALNETS 1 ;\n- VDD\n%s  ;\nEND SPECIALNETS\n"
            "NETS 1 ;\n- grd_valid ( PIN grd_valid ) + ROUTED Metal2 ( 0 10 ) ( 50 10 ) ;\nEND NETS\nEND DESIGN\n"
            % (len(PINS), pins, routes))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for corner, scale in CORNERS.items():
        (folder / ("grd_top_%s.lib" % corner)).write_text(liberty("grd_top_" + corner, scale))

    # the fast view with the slow corner's delays, as a session that loads both corners writes it
    (folder / "fast_as_slow.lib").write_text(liberty("grd_top_fast", CORNERS["slow"]))

    (folder / "grd_top.def").write_text(design())
    (folder / "grd_top.lef").write_text(lef(PINS, "120 BY 80", LAYERS))
    (folder / "pin_missing.lef").write_text(lef(PINS[:-1], "120 BY 80", LAYERS))
    (folder / "size.lef").write_text(lef(PINS, "120 BY 78.4", LAYERS))
    (folder / "open_layer.lef").write_text(lef(PINS, "120 BY 80", LAYERS[:-1]))


if __name__ == "__main__":
    main()
