import argparse
import re
import sys
from pathlib import Path

import odb

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
MODES = ["func", "scan_shift"]
BUDGET_TABLES = {"grd_lane": "Lane port budgets", "grd_top": "Block port budgets"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT"}
SHOWN = 5

failures = []


def fail(text):
    failures.append(text)


def stop(text):
    print("FAIL " + text)
    sys.exit(1)


# simple tables after a ".. table:: TITLE" line; a row whose first column is blank continues the one above
def rst_table(text, title):
    lines = text.splitlines()
    marker = ".. table:: " + title
    starts = [index for index, line in enumerate(lines) if line.strip() == marker]
    if len(starts) != 1:
        stop("%d tables titled '%s' in the document" % (len(starts), title))
    body = []
    for line in lines[starts[0] + 1:]:
        if line.strip() and not line.startswith("   "):
            break
        body.append(line[3:])
    borders = [index for index, line in enumerate(body) if re.fullmatch(r"=+( +=+)*", line.strip() or "x")]
    if len(borders) != 3:
        stop("table '%s' is not a simple table with a header" % title)
    spans = [match.span() for match in re.finditer(r"=+", body[borders[0]])]

    def cells(line):
        found = [line[start:spans[index + 1][0]] if index + 1 < len(spans) else line[start:]
                 for index, (start, _) in enumerate(spans)]
        return [cell.strip() for cell in found]

    header = cells(body[borders[0] + 1])
    rows = []
    for line in body[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
        else:
            rows.append(row)
    return [dict(zip(header, row)) for row in rows]


# a port with its bits, lowest first: "grd_data[127:0]", "scan_in[4]", "grd_valid"
def port_bits(spec):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", spec)
    if not match:
        stop("port '%s' in the document is not NAME, NAME[BIT] or NAME[HIGH:LOW]" % spec)
    name, first, second = match.groups()
    if first is None:
        return name, None
    low, high = sorted((int(first), int(second if second is not None else first)))
    return name, list(range(low, high + 1))


def split_name(port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def expand(spec, ports):
    name, bits = port_bits(spec)
    found = [port for port in ports if split_name(port)[0] == name
             and (bits is None or split_name(port)[1] in bits)]
    return sorted(found, key=lambda port: split_name(port)[1] or 0)


def load_block(path):
    if not Path(path).exists():
        stop("missing database %s" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def signal_ports(block):
    return {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def pin_order(doc, top_db):
    block = load_block(top_db)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    ports = signal_ports(block)
    lanes = [inst for inst in block.getInsts() if inst.getName() in LANES]
    if len(lanes) != len(LANES):
        stop("%s holds %d of the four lanes" % (top_db, len(lanes)))
    middle = (die.yMin() + die.yMax()) / 2
    strip_low = max(inst.getBBox().yMax() for inst in lanes if inst.getBBox().yMin() + inst.getBBox().yMax() > 2 * middle)

    shapes = {}
    for name, bterm in ports.items():
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            fail("pin %s has %d shapes, not one" % (name, len(boxes)))
            continue
        shapes[name] = boxes[0]

    # north edge: the placed order against the hub's, bit 0 westmost
    north_rows = sorted(rst_table(doc, "Pin order on the north edge"), key=lambda row: int(row["Rank"]))
    expected = []
    layers = {}
    for row in north_rows:
        bits = expand(row["Port"], ports)
        name, wanted = port_bits(row["Port"])
        if not bits or (wanted is not None and len(bits) != len(wanted)):
            fail("north port %s: the database has %d such pins" % (row["Port"], len(bits)))
        for port in bits:
            layers[port] = row["Layer"]
            if ports[port].getIoType() != DIRECTIONS[row["Direction"]]:
                fail("north pin %s is %s, documented %s" % (port, ports[port].getIoType(), row["Direction"]))
        expected += bits
    placed = sorted((name for name, box in shapes.items() if box.yMax() == die.yMax()),
                    key=lambda name: shapes[name].xMin())
    if placed != expected:
        for index, (got, want) in enumerate(zip(placed + [None] * len(expected), expected + [None] * len(placed))):
            if got != want:
                fail("north pin %d from the west is %s, the hub's order puts %s there" % (index + 1, got, want))
                break
    wrong = [name for name in placed if name in layers and shapes[name].getTechLayer().getName() != layers[name]]
    if wrong:
        fail("%d north pins off their documented layer, first %s on %s" % (
            len(wrong), wrong[0], shapes[wrong[0]].getTechLayer().getName()))

    # west edge, above the north lanes (beside the north strip, or beside the band over u_lane0 and the margin
    # above it). A layer cell "Metal3/Metal5" puts the west pins on those layers in turn, from the top down.
    west = []
    for row in rst_table(doc, "West pins"):
        bits = expand(row["Port"], ports)
        name, wanted = port_bits(row["Port"])
        if not bits or (wanted is not None and len(bits) != len(wanted)):
            fail("west port %s: the database has %d such pins" % (row["Port"], len(bits)))
        for port in bits:
            west.append(port)
            box = shapes.get(port)
            if box is None:
                continue
            if box.xMin() != die.xMin() or box.yMin() < strip_low or box.yMax() > die.yMax():
                fail("west pin %s lies at (%.2f, %.2f), not on the west edge between y = %.2f and %.2f um" % (
                    port, box.xMin() / dbu, box.yMin() / dbu, strip_low / dbu, die.yMax() / dbu))
            turns = row["Layer"].split("/")
            wanted = turns[(len(west) - 1) % len(turns)]
            if box.getTechLayer().getName() != wanted:
                fail("west pin %s is on %s, documented %s" % (port, box.getTechLayer().getName(), wanted))
            if ports[port].getIoType() != DIRECTIONS[row["Direction"]]:
                fail("west pin %s is %s, documented %s" % (port, ports[port].getIoType(), row["Direction"]))
    loose = sorted(set(ports) - set(expected) - set(west))
    if loose:
        fail("%d pins in neither pin table, first %s" % (len(loose), loose[0]))
    print("north pins: %d placed west to east on %s, in the hub's order as documented" % (
        len(placed), " ".join(sorted({shapes[name].getTechLayer().getName() for name in placed}))))
    print("west pins: %d, above the north lanes (y above %.2f um)" % (len(west), strip_low / dbu))


# the SDC as write_sdc gives it: clocks with their periods and source ports, and each port's delays
def read_sdc(path):
    if not Path(path).exists():
        stop("missing constraints %s" % path)
    periods = {}
    clock_ports = set()
    delays = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)(?: .*)? \[get_ports \{([^}]*)\}\]", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            clock_ports.update(match.group(3).split())
            continue
        match = re.match(r"set_(input|output)_delay (\S+) (.*)\[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            continue
        kind, value, options, names = match.groups()
        clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", options)
        if clock is None:
            stop("%s: a port delay without a clock: %s" % (path, line))
        sides = [side for side in ("min", "max") if "-" + side in options.split()] or ["min", "max"]
        for port in names.split():
            for side in sides:
                delays.setdefault((kind, port), {}).setdefault(clock.group(1), {}).setdefault(side, set()).add(
                    float(value))
    if not periods:
        stop("%s defines no clock" % path)
    return periods, clock_ports, delays


def budget(text, clock, periods):
    if text == "none":
        return None
    match = re.fullmatch(r"([\d.]+) ?(ns|%)?", text)
    if not match:
        stop("budget '%s' is not a time in ns, a share in %% or 0" % text)
    value = float(match.group(1))
    if match.group(2) == "%":
        if clock not in periods:
            stop("budget in %% of clock %s, which the constraints do not define" % clock)
        return value / 100 * periods[clock]
    if match.group(2) is None and value != 0:
        stop("budget '%s' has no unit" % text)
    return value


def budgets(doc, level, database, folder):
    ports = signal_ports(load_block(database))
    rows = rst_table(doc, BUDGET_TABLES[level])
    for mode in MODES:
        periods, clock_ports, delays = read_sdc(Path(folder) / ("%s_%s.sdc" % (level, mode)))
        wanted = {}
        for row in rows:
            if row["Modes"] not in ("both", mode):
                continue
            for spec in row["Ports"].split():
                found = expand(spec, ports)
                if not found:
                    fail("%s: budget row for %s matches no port" % (level, spec))
                for port in found:
                    direction = "input" if row["Direction"] == "in" else "output"
                    if ports[port].getIoType() != DIRECTIONS[row["Direction"]]:
                        fail("%s: %s is %s, its budget row says %s" % (level, port, ports[port].getIoType(),
                                                                     row["Direction"]))
                    entry = wanted.setdefault((direction, port), {})
                    if row["Clock"] != "none":
                        entry[row["Clock"]] = (budget(row["Max"], row["Clock"], periods),
                                               budget(row["Min"], row["Clock"], periods), row["Max"])
        wrong = []
        checked = 0
        for port, bterm in sorted(ports.items()):
            if port in clock_ports:
                continue
            direction = "input" if bterm.getIoType() == "INPUT" else "output"
            if (direction, port) not in wanted:
                wrong.append("%s has no documented budget" % port)
                continue
            checked += 1
            expected = wanted[(direction, port)]
            actual = delays.get((direction, port), {})
            if sorted(actual) != sorted(expected):
                wrong.append("%s %s delay against clocks {%s}, documented {%s}" % (
                    port, direction, " ".join(sorted(actual)), " ".join(sorted(expected))))
                continue
            for clock, (high, low, text) in sorted(expected.items()):
                for side, value in (("max", high), ("min", low)):
                    found = actual[clock].get(side, set())
                    if len(found) != 1 or abs(next(iter(found)) - value) > 0.0005:
                        wrong.append("%s %s delay -%s on %s: %s ns in the constraints, documented %.4f ns (%s)" % (
                            port, direction, side, clock, " ".join("%.4f" % v for v in sorted(found)) or "none",
                            value, text if side == "max" else "min"))
        for text in wrong[:SHOWN]:
            fail("%s %s: %s" % (level, mode, text))
        if len(wrong) > SHOWN:
            fail("%s %s: %d more ports off their documented budgets" % (level, mode, len(wrong) - SHOWN))
        if not wrong:
            print("%s %s: %d ports at their documented budgets (%s)" % (
                level, mode, checked, ", ".join("%s %.2f ns" % item for item in sorted(periods.items()))))


def flat_ports(path):
    if not path.exists():
        stop("missing flat report %s" % path)
    lines = [line.split() for line in path.read_text().splitlines()]
    if not lines or lines[-1] != ["end"]:
        stop("flat report %s is incomplete" % path)
    found = {}
    for words in lines:
        if words[0] == "ports":
            if len(words) != 9:
                stop("flat report %s: '%s' is not 'ports NAME CLASS INPUTS OUTPUTS' and four slacks" % (
                    path, " ".join(words)))
            found[(words[1], words[2])] = ([int(word) for word in words[3:5]],
                                           [None if word == "none" else float(word) for word in words[5:9]])
    return found


# each lane's boundary in the flat design against the lane alone at its budgets, setup at slow and hold at fast.
# The scan ports carry data in scan_shift only, where their budget applies, so func compares the functional
# ports and scan_shift the scan ports. scan_en is held by case analysis in both modes and has no path.
def flat_boundary(folder):
    folder = Path(folder)
    labels = ["setup in", "setup out", "hold in", "hold out"]
    print("Lane boundary slack (ns), flat against the lane alone at its budgets, setup at slow and hold at fast.")
    print("Functional ports are every lane pin but clk, scan_en, scan_in and scan_out.")
    print("%-10s %-28s %-8s %9s %9s %9s %9s" % tuple(["mode", "ports", "lane"] + labels))
    for mode, ports in (("func", "functional"), ("scan_shift", "scan")):
        reports = {(level, corner): flat_ports(folder / ("%s_%s_%s.txt" % (level, mode, corner)))
                   for level in ("top", "lane") for corner in ("slow", "fast")}

        def figures(level, name):
            slow, fast = reports[(level, "slow")].get((name, ports)), reports[(level, "fast")].get((name, ports))
            if slow is None or fast is None:
                stop("no %s port figures of %s in %s" % (ports, name, folder))
            if slow[0] != fast[0]:
                stop("%s has %s and %s %s ports at the two corners" % (name, slow[0], fast[0], ports))
            return slow[0], slow[1][0:2] + fast[1][2:4]

        counts, alone = figures("lane", "grd_lane")
        rows = [("alone", counts, alone)]
        for label, value in zip(labels, alone):
            if value is None:
                fail("grd_lane alone %s %s: no path through its %s ports" % (mode, label, ports))
        for lane in LANES:
            lane_counts, flat = figures("top", lane)
            rows.append((lane, lane_counts, flat))
            if lane_counts != counts:
                fail("%s %s: %d in %d out %s pins, the lane alone has %d in %d out" % (
                    lane, mode, lane_counts[0], lane_counts[1], ports, counts[0], counts[1]))
            for label, value, limit in zip(labels, flat, alone):
                if value is None:
                    fail("%s %s %s: no path through its %s pins in the flat design" % (lane, mode, label, ports))
                elif limit is not None and value < limit - 0.0005:
                    fail("%s %s %s: %.3f ns in the flat design, %.3f ns for the lane alone at its %s budget" % (
                        lane, mode, label, value, limit, ports))
        for name, (inputs, outputs), values in rows:
            print("%-10s %-28s %-8s %9s %9s %9s %9s" % tuple(
                [mode, "%s, %d in %d out" % (ports, inputs, outputs), name]
                + ["none" if value is None else "%.3f" % value for value in values]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--lane-db", required=True)
    parser.add_argument("--sdc", required=True, help="folder of LEVEL_MODE.sdc as write_sdc gives them")
    parser.add_argument("--flat", help="folder of the flat timing reports")
    args = parser.parse_args()
    if not Path(args.doc).exists():
        stop("missing %s" % args.doc)
    doc = Path(args.doc).read_text()

    pin_order(doc, args.top_db)
    budgets(doc, "grd_lane", args.lane_db, args.sdc)
    budgets(doc, "grd_top", args.top_db, args.sdc)
    if args.flat:
        flat_boundary(args.flat)

    for text in failures:
        print("FAIL " + text)
    if failures:
        sys.exit(1)
    print("PASS pin order and port budgets as documented%s" % (", lane boundaries in the flat timing within "
                                                             "their budgets" if args.flat else ""))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("ERROR check_pins_budgets could not run: %r" % error)
        sys.exit(2)
