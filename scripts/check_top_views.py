import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail("missing %s" % path)
    return Path(path).read_text()


# Liberty groups as (name, argument, attributes, subgroups)
LIBERTY = re.compile(r'(\w+)\s*\(([^)]*)\)\s*([{;])|(\w+)\s*:\s*([^;{}]*);|}')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", "")
    stack = [("", "", {}, [])]
    for match in LIBERTY.finditer(text):
        name, argument, opening, key, value = match.groups()
        if match[0] == "}":
            if len(stack) == 1:
                fail("unbalanced braces in the Liberty")
            stack.pop()
        elif key:
            stack[-1][2][key] = value.strip().strip('"')
        else:
            node = (name, argument.strip().strip('"'), {}, [])
            stack[-1][3].append(node)
            if opening == "{":
                stack.append(node)
    return stack[0]


def values(table):
    numbers = []
    for name, argument, _, _ in table[3]:
        if name == "values":
            numbers += [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?", argument)]
    return numbers


# {(pin, clock, edge, table): [delays]} for every clock-to-output arc of the cell
def clock_to_output(path, cell_name):
    library = parse_liberty(read(path))
    libraries = [node for node in library[3] if node[0] == "library"]
    cells = [node for top in libraries for node in top[3] if node[0] == "cell" and node[1] == cell_name]
    if not cells:
        fail("%s has no cell %s" % (path, cell_name))
    pins = [node for node in cells[0][3] if node[0] == "pin"]
    pins += [node for bus in cells[0][3] if bus[0] == "bus" for node in bus[3] if node[0] == "pin"]
    arcs = {}
    for pin in pins:
        for timing in pin[3]:
            kind = timing[2].get("timing_type", "")
            if timing[0] != "timing" or kind not in ("rising_edge", "falling_edge"):
                continue
            for table in timing[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    arcs[(pin[1], timing[2].get("related_pin", ""), kind, table[0])] = values(table)
    if not arcs:
        fail("%s has no clock-to-output arcs" % path)
    return arcs


def check_libraries(paths, cell_name):
    views = {corner: clock_to_output(path, cell_name) for corner, path in zip(CORNERS, paths)}
    for corner in CORNERS[1:]:
        if set(views[corner]) != set(views["slow"]):
            fail("the %s view's clock-to-output arcs differ from the slow view's (%d against %d)"
                 % (corner, len(views[corner]), len(views["slow"])))
    for faster, slower in (("fast", "slow"), ("typ", "slow"), ("fast", "typ")):
        worst = None
        for key, delays in sorted(views[faster].items()):
            reference = views[slower][key]
            if len(delays) != len(reference):
                fail("%s %s %s: tables of different size in the %s and %s views" % (key[1], key[0], key[3], faster,
                                                                                     slower))
            for delay, bound in zip(delays, reference):
                if delay >= bound:
                    fail("%s to %s (%s): %.5f ns in the %s view is not below %.5f ns in the %s view"
                         % (key[1], key[0], key[3], delay, faster, bound, slower))
                ratio = delay / bound if bound > 0 else 0.0
                if worst is None or ratio > worst[0]:
                    worst = (ratio, key, delay, bound)
        ratio, key, delay, bound = worst
        print("%s below %s on all %d clock-to-output arcs, nearest %s to %s (%s) %.3f against %.3f ns"
              % (faster, slower, len(views[faster]), key[1], key[0], key[3], delay, bound))


def lef_macro(path, cell_name):
    text = read(path)
    match = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (cell_name, cell_name), text, re.M | re.S)
    if not match:
        fail("%s has no macro %s" % (path, cell_name))
    body = match[1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    pins = set(re.findall(r"^\s*PIN (\S+)", body, re.M))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction[1])) if obstruction else set()
    return (float(size[1]), float(size[2])), pins, layers


def def_design(path):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        fail("%s lacks its units, die area or pins" % path)
    scale = float(units[1])
    size = ((int(die[3]) - int(die[1])) / scale, (int(die[4]) - int(die[2])) / scale)
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins[1], re.M))
    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
        if found:
            layers |= set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD \S+|NEW) (\w+)", found[1]))
    return size, names, layers


def check_abstract(lef, def_path, cell_name):
    (width, height), pins, covered = lef_macro(lef, cell_name)
    (die_width, die_height), def_pins, used = def_design(def_path)
    if abs(width - die_width) > 0.0005 or abs(height - die_height) > 0.0005:
        fail("%s is %.3f x %.3f um, the die is %.3f x %.3f um" % (lef, width, height, die_width, die_height))
    if pins != def_pins:
        missing = sorted(def_pins - pins)[:5]
        extra = sorted(pins - def_pins)[:5]
        fail("%s pins differ from the DEF: missing %s, not in the DEF %s" % (lef, missing, extra))
    if not used:
        fail("%s has no routed layers" % def_path)
    if used - covered:
        fail("%s has no obstruction on %s, which the layout uses" % (lef, ", ".join(sorted(used - covered))))
    print("%s: %.2f x %.2f um and %d pins as in the DEF, obstructions on %s"
          % (cell_name, width, height, len(pins), ", ".join(sorted(covered))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="grd_top")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--liberty", nargs=3, metavar=CORNERS)
    arguments = parser.parse_args()
    if not arguments.liberty and not arguments.lef:
        fail("nothing to check")
    if arguments.lef:
        if not arguments.def_path:
            fail("the abstract needs the DEF to be checked against")
        check_abstract(arguments.lef, arguments.def_path, arguments.cell)
    if arguments.liberty:
        check_libraries(arguments.liberty, arguments.cell)


if __name__ == "__main__":
    main()
