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


# LEF coordinates in 0.1 nm
def length(text):
    return int(round(float(text) * 10000))


def rectangles(path, section, where):
    boxes, layer = [], None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            x0, y0, x1, y1 = (length(word) for word in words[1:])
            boxes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            fail("%s: unparsed line in %s: %s" % (path, where, line.strip()))
    return boxes


# size, {pin: (use, [(layer, box)])}, {layer: [box]} of the macro
def lef_macro(path, cell_name):
    text = read(path)
    match = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (cell_name, cell_name), text, re.M | re.S)
    if not match:
        fail("%s has no macro %s" % (path, cell_name))
    body = match[1]
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    pins = {}
    for name, section in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", section, re.M)
        pins[name] = (use[1] if use else "SIGNAL", rectangles(path, section, "pin " + name))
    if len(pins) != len(re.findall(r"^\s*PIN ", body, re.M)):
        fail("%s: a pin without its END" % path)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    covered = {}
    for layer, box in rectangles(path, obstruction[1], "OBS") if obstruction else []:
        covered.setdefault(layer, []).append(box)
    return (length(size[1]), length(size[2])), pins, covered


# smallest spacing of each routing layer
def clearances(path):
    found = {}
    for name, block in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", read(path), re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", block, re.M):
            continue
        values = re.findall(r"^\s*SPACING\s+([\d.]+)", block, re.M)
        values += re.findall(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+?WIDTH\s+[\d.]+\s+([\d.]+)", block)
        if values:
            found[name] = min(length(value) for value in values)
    if not found:
        fail("%s has no routing layer with a spacing" % path)
    return found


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


def um(value):
    return "%.3f" % (value / 10000)


def area(box):
    return "(%s, %s) to (%s, %s)" % tuple(um(value) for value in box)


# The opening of a pin is its shape with the layer's smallest spacing around it. The chip extends the supply
# straps over the core margin, so a supply pin's opening runs along its length to the die edges.
def opening(box, clearance, use, width, height):
    x0, y0, x1, y1 = box
    if use in ("POWER", "GROUND") and x1 - x0 >= y1 - y0:
        x0, x1 = 0, width
    elif use in ("POWER", "GROUND"):
        y0, y1 = 0, height
    return (max(x0 - clearance, 0), max(y0 - clearance, 0), min(x1 + clearance, width), min(y1 + clearance, height))


# Every layer must be obstructed over the die but for the pin openings, and every opening must be free of
# obstruction and reach the die edge. The die is cut into cells at every edge of an obstruction and opening.
def check_layer(layer, obstruction, openings, width, height):
    def clip(box):
        return (max(box[0], 0), max(box[1], 0), min(box[2], width), min(box[3], height))

    obstruction = [box for box in map(clip, obstruction) if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({0, width} | {box[i] for box in obstruction + [hole for hole, _ in openings] for i in (0, 2)})
    ys = sorted({0, height} | {box[i] for box in obstruction + [hole for hole, _ in openings] for i in (1, 3)})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}

    def paint(boxes):
        grid = [bytearray(len(xs) - 1) for _ in ys[1:]]
        for x0, y0, x1, y1 in boxes:
            for j in range(row[y0], row[y1]):
                grid[j][column[x0]:column[x1]] = b"\x01" * (column[x1] - column[x0])
        return grid

    blocked = paint(obstruction)
    allowed = paint(hole for hole, _ in openings)

    for hole, pin in openings:
        if not (hole[0] == 0 or hole[1] == 0 or hole[2] == width or hole[3] == height):
            fail("pin %s is enclosed by obstruction on %s: it does not reach the die edge" % (pin, layer))
        for j in range(row[hole[1]], row[hole[3]]):
            for i in range(column[hole[0]], column[hole[2]]):
                if blocked[j][i]:
                    fail("pin %s is enclosed by obstruction on %s, which reaches into its opening at %s"
                         % (pin, layer, area((xs[i], ys[j], xs[i + 1], ys[j + 1]))))

    total, largest = 0, (0, None)
    for j in range(len(ys) - 1):
        for i in range(len(xs) - 1):
            if not blocked[j][i] and not allowed[j][i]:
                size = (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
                total += size
                largest = max(largest, (size, (xs[i], ys[j], xs[i + 1], ys[j + 1])))
    if total:
        fail("%s is open beyond the pin openings over %.3f um2, the largest part at %s"
             % (layer, total / 1e8, area(largest[1])))


def check_abstract(lef, def_path, tech_lef, cell_name):
    (width, height), pins, covered = lef_macro(lef, cell_name)
    (die_width, die_height), def_pins, used = def_design(def_path)
    if abs(width / 10000 - die_width) > 0.0005 or abs(height / 10000 - die_height) > 0.0005:
        fail("%s is %s x %s um, the die is %.3f x %.3f um" % (lef, um(width), um(height), die_width, die_height))
    if set(pins) != def_pins:
        missing = sorted(def_pins - set(pins))[:5]
        extra = sorted(set(pins) - def_pins)[:5]
        fail("%s pins differ from the DEF: missing %s, not in the DEF %s" % (lef, missing, extra))
    if not used:
        fail("%s has no routed layers" % def_path)
    if used - set(covered):
        fail("%s has no obstruction on %s, which the layout uses" % (lef, ", ".join(sorted(used - set(covered)))))

    spacing = clearances(tech_lef)
    openings = {}
    for pin, (use, shapes) in sorted(pins.items()):
        if not shapes:
            fail("%s: pin %s has no shape" % (lef, pin))
        for layer, box in shapes:
            if layer not in spacing:
                fail("%s has no spacing for %s, the layer of pin %s" % (tech_lef, layer, pin))
            openings.setdefault(layer, []).append((opening(box, spacing[layer], use, width, height), pin))
    layers = sorted(used | set(covered) | set(openings))
    for layer in layers:
        check_layer(layer, covered.get(layer, []), openings.get(layer, []), width, height)

    print("%s: %s x %s um and %d pins as in the DEF" % (cell_name, um(width), um(height), len(pins)))
    print("obstructed over the die but for the pin openings: %s"
          % ", ".join("%s (%d)" % (layer, len(openings.get(layer, []))) for layer in layers))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="grd_top")
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--tech-lef")
    parser.add_argument("--liberty", nargs=3, metavar=CORNERS)
    arguments = parser.parse_args()
    if not arguments.liberty and not arguments.lef:
        fail("nothing to check")
    if arguments.lef:
        if not (arguments.def_path and arguments.tech_lef):
            fail("the abstract needs the DEF and the tech LEF to be checked against")
        check_abstract(arguments.lef, arguments.def_path, arguments.tech_lef, arguments.cell)
    if arguments.liberty:
        check_libraries(arguments.liberty, arguments.cell)


if __name__ == "__main__":
    main()
