import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

import odb

# cells that pass a signal unchanged, and cells that load a net without reading it
BUFFER = re.compile(r"sg13g2_buf_\d+$")
PHYSICAL = re.compile(r"sg13g2_(antennanp|fill|decap|tap)")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


class Edits:
    """Netlist edits, made on the analysis copy of the database and written as Tcl for the routing session."""

    def __init__(self, block, masters):
        self.block = block
        self.masters = masters
        self.lines = []

    def inst(self, master, name):
        self.lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {{{name}}}")
        return odb.dbInst_create(self.block, self.masters[master], name)

    def net(self, name, clock=False):
        self.lines.append(f"odb::dbNet_create $block {{{name}}}")
        net = odb.dbNet_create(self.block, name)
        if clock:
            self.lines.append(f"[$block findNet {{{name}}}] setSigType CLOCK")
            net.setSigType("CLOCK")
        return net

    def connect(self, iterm, net):
        inst = iterm.getInst().getName()
        pin = iterm.getMTerm().getName()
        self.lines.append(f"[[$block findInst {{{inst}}}] findITerm {pin}] connect [$block findNet {{{net.getName()}}}]")
        iterm.connect(net)

    def disconnect(self, iterm):
        inst = iterm.getInst().getName()
        pin = iterm.getMTerm().getName()
        self.lines.append(f"[[$block findInst {{{inst}}}] findITerm {pin}] disconnect")
        iterm.disconnect()

    def destroy_inst(self, inst):
        self.lines.append(f"odb::dbInst_destroy [$block findInst {{{inst.getName()}}}]")
        odb.dbInst_destroy(inst)

    def destroy_net(self, net):
        self.lines.append(f"odb::dbNet_destroy [$block findNet {{{net.getName()}}}]")
        odb.dbNet_destroy(net)

    def place(self, inst, x, y):
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    def write(self, path, created):
        with open(path, "w") as out:
            out.write("# written by eco/netlist_patch.py\n")
            out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
            out.write("\n".join(self.lines) + "\n")
            for inst in created:
                x, y = inst.getLocation()
                out.write(f"[$block findInst {{{inst.getName()}}}] setLocation {x} {y}\n")
                out.write(f"[$block findInst {{{inst.getName()}}}] setPlacementStatus PLACED\n")


def db_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


class Netlist:
    """A flat netlist as synthesis writes it: instances with named pin connections and no assigns."""

    def __init__(self, path, masters):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, pins in pattern.findall(body):
            if cell in ("wire", "input", "output", "module", "assign"):
                continue
            escaped = name.startswith("\\")
            name = db_name(name.lstrip("\\"), escaped)
            master = masters.get(cell)
            if master is None:
                sys.exit(f"FAIL the netlist's cell {cell} is not in the database's libraries")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[\w\[\]']+)\s*\)", pins):
                net = db_name(net.lstrip("\\"), net.startswith("\\"))
                self.pins[name][pin] = net
                mterm = master.findMTerm(pin)
                if mterm.getIoType() == "OUTPUT":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_leaf_cell(master):
    return master.getType() == "BLOCK" or master.findMTerm("CLK") is not None or master.isSequential()


def liberty_functions(path):
    """Each cell's output functions from the Liberty file, as Python expressions on bit-parallel integers."""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# random simulation: each leaf takes the same random word in both netlists
WIDTH = 8192
MASK = (1 << WIDTH) - 1


def leaf_word(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    word = 0
    counter = 0
    while word.bit_length() < WIDTH - 64:
        word = (word << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little")
        counter += 1
    return word & MASK


class Cones:
    """Functions of every net by random simulation: leaves are registers, macros, ports and ties."""

    def __init__(self, netlist, masters, functions):
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.memo = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "port":
            return ("port", pin)
        cell = self.netlist.cells[name]
        if cell in TIE:
            return ("constant", TIE[cell])
        if is_leaf_cell(self.masters[cell]):
            return ("register", name, pin)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf_word(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            cell = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in self.netlist.pins[name].items() if p != pin)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.memo[n] for p, n in inputs}
            self.memo[current] = eval(self.functions[cell][pin], {}, values) & MASK
            stack.pop()
        return self.memo[net]


def endpoints(netlist, masters):
    points = {}
    for name, cell in netlist.cells.items():
        master = masters[cell]
        if not is_leaf_cell(master) or cell in TIE:
            continue
        for pin, net in netlist.pins[name].items():
            if master.findMTerm(pin).getIoType() != "OUTPUT" and pin != "CLK":
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_db")
    parser.add_argument("old_netlist")
    parser.add_argument("new_netlist")
    parser.add_argument("out_tcl")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-chains", required=True, nargs=2, metavar=("IN", "OUT"))
    parser.add_argument("--scan-map", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clock-net", default="clk_regs")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start_db)
    block = db.getChip().getBlock()
    masters = {m.getName(): m for lib in db.getLibs() for m in lib.getMasters()}
    scan_map = dict(pair.split(":") for pair in args.scan_map.split())
    edits = Edits(block, masters)

    old = Netlist(args.old_netlist, masters)
    new = Netlist(args.new_netlist, masters)
    functions = liberty_functions(args.liberty)
    old_cones = Cones(old, masters, functions)
    new_cones = Cones(new, masters, functions)
    old_points = endpoints(old, masters)
    new_points = endpoints(new, masters)

    # endpoints whose cone changed, and registers that are new
    removed = sorted(set(old_points) - set(new_points))
    if any(name != "port" and name in new.cells for name, _ in removed):
        sys.exit(f"FAIL endpoints lost from kept registers: {removed}")
    changed = sorted(point for point, net in new_points.items()
                     if point not in old_points or new_cones.signature(net) != old_cones.signature(old_points[point]))
    new_registers = sorted({name for name, _ in changed if name != "port" and name not in old.cells})
    old_registers = sorted({name for name, _ in removed if name != "port"})
    if old_registers:
        sys.exit(f"FAIL registers removed by the change are not handled: {old_registers}")
    if any(name == "port" for name, _ in changed):
        sys.exit(f"FAIL output ports whose logic changed are not handled: {[p for n, p in changed if n == 'port']}")
    print(f"changed endpoints: {len(changed)}, new registers: {len(new_registers)}")
    for point in changed:
        print("  changed", point[0] + "/" + point[1])

    def db_inst(name):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"FAIL {name} is not in the routed database")
        return inst

    changed_set = set(changed)
    new_points_names = {name for name, _ in new_points if name != "port"}
    kept = {(name, pin) for name, pin in new_points if (name, pin) not in changed_set and name != "port"}

    created = []

    # net of the routed database that carries a netlist net at the cone's edge
    counter = [0]
    mapped = {}
    made = {}
    ties = {}

    def new_net():
        counter[0] += 1
        return edits.net(f"{args.prefix}net_{counter[0]}")

    def port_net(port):
        net = block.findBTerm(port).getNet()
        while True:
            loads = [it for it in net.getITerms() if it.isInputSignal() and not PHYSICAL.match(it.getInst().getMaster().getName())]
            if len(loads) == 1 and BUFFER.match(loads[0].getInst().getMaster().getName()):
                net = [it for it in loads[0].getInst().getITerms() if it.isOutputSignal()][0].getNet()
            else:
                return net

    # logic of the routed database that already computes a net of the new cone: a kept endpoint's pin, or a
    # net that synthesis named alike in both netlists and that keeps its driver in the database
    old_words = {}
    for net in old.drivers:
        if old_cones.leaf(net) is None:
            old_words.setdefault(old_cones.signature(net), net)

    def reusable(net):
        for name, pin in new.loads.get(net, []):
            if (name, pin) in kept and name in old.cells:
                iterm = db_inst(name).findITerm(pin)
                if iterm.getNet() is not None:
                    return iterm.getNet()
        twin = old_words.get(new_cones.signature(net))
        if twin is not None:
            found = block.findNet(twin)
            if found is not None and any(it.isOutputSignal() for it in found.getITerms()):
                return found
        return None

    def build(net):
        if net in mapped:
            return mapped[net]
        leaf = new_cones.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                result = port_net(leaf[1])
            elif leaf[0] == "constant":
                if leaf[1] not in ties:
                    cell = "sg13g2_tiehi" if leaf[1] else "sg13g2_tielo"
                    tie = edits.inst(cell, f"{args.prefix}tie_{leaf[1]}")
                    created.append(tie)
                    tie_net = new_net()
                    edits.connect(tie.findITerm("L_HI" if leaf[1] else "L_LO"), tie_net)
                    ties[leaf[1]] = tie_net
                result = ties[leaf[1]]
            elif leaf[0] == "register":
                iterm = db_inst(leaf[1]).findITerm(leaf[2])
                result = iterm.getNet()
                if result is None:
                    result = new_net()
                    edits.connect(iterm, result)
            else:
                sys.exit(f"FAIL net {net} of the new netlist has no driver")
            mapped[net] = result
            return result
        shared = reusable(net)
        if shared is not None:
            mapped[net] = shared
            return shared
        name, pin = new.drivers[net]
        cell = new.cells[name]
        if BUFFER.match(cell):
            source = [n for p, n in new.pins[name].items() if p != pin][0]
            mapped[net] = build(source)
            return mapped[net]
        counter[0] += 1
        inst = edits.inst(cell, f"{args.prefix}cell_{counter[0]}")
        created.append(inst)
        made[net] = (inst, name)
        result = new_net()
        mapped[net] = result
        edits.connect(inst.findITerm(pin), result)
        for input_pin, input_net in new.pins[name].items():
            if input_pin != pin:
                edits.connect(inst.findITerm(input_pin), build(input_net))
        return result

    # each changed endpoint is cut from its old cone and driven by its new one
    cut = []
    own_pins = [(name, pin) for name, pin in changed if not (name in new_registers and pin == "RESET_B")]
    for name, pin in own_pins:
        if name in new_registers:
            continue
        iterm = db_inst(name).findITerm(pin)
        if iterm is None:
            sys.exit(f"FAIL {name} has no pin {pin} in the routed database")
        if iterm.getNet() is not None:
            cut.append(iterm.getNet())
            edits.disconnect(iterm)

    # Gates left without a load, back to the registers, go before any cell is added: new cells then take
    # their places in the database's tables. With gaps left there, repair_antennas stopped with a
    # segmentation fault in dbInst::getBBox in every later session.
    removed_cells = []
    orphans = []
    pending = list(cut)
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        loads = [it for it in net.getITerms() if it.isInputSignal()]
        real = [it for it in loads if not PHYSICAL.match(it.getInst().getMaster().getName())]
        if real or list(net.getBTerms()):
            continue
        seen.add(net.getId())
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        for it in loads:
            orphans.append(it.getInst())
            edits.disconnect(it)
        for it in drivers:
            inst = it.getInst()
            if is_leaf_cell(inst.getMaster()):
                continue
            outputs = [o.getNet() for o in inst.getITerms() if o.isOutputSignal() and o.getNet() is not None]
            if any(o.getId() != net.getId() and [i for i in o.getITerms() if i.isInputSignal()] for o in outputs):
                continue
            inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
            removed_cells.append((inst.getName(), inst.getMaster().getName()))
            edits.destroy_inst(inst)
            pending.extend(inputs)
        if not list(net.getITerms()) and not list(net.getBTerms()):
            edits.destroy_net(net)

    # new registers as the flow's scan flops
    for name in new_registers:
        cell = scan_map.get(new.cells[name], new.cells[name])
        created.append(edits.inst(cell, name))

    for name, pin in own_pins:
        edits.connect(db_inst(name).findITerm(pin), build(new_points[(name, pin)]))

    # Diodes of the removed logic stay where they are, on the new net of the nearest changed pin. Removed,
    # they left gaps in the numbering of ANTENNA_ instances, and repair_antennas then named a new diode
    # as an old one and stopped with a segmentation fault.
    targets = [(db_inst(name).getLocation(), db_inst(name).findITerm(pin).getNet()) for name, pin in own_pins]
    for diode in orphans:
        x, y = diode.getLocation()
        _, net = min(targets, key=lambda t: (abs(t[0][0] - x) + abs(t[0][1] - y), t[1].getName()))
        edits.connect(diode.findITerm("A"), net)

    # Each new gate starts at the mean of the registers whose logic it computes, and each new flip-flop at the
    # mean of what it feeds. The mean of all connected pins pulled gates 1,000 um along the reset and
    # scan nets, away from the registers that they serve.
    owners = defaultdict(set)
    for name, pin in own_pins:
        stack = [new_points[(name, pin)]]
        seen_nets = set()
        while stack:
            net = stack.pop()
            if net in seen_nets or net not in made:
                continue
            seen_nets.add(net)
            inst, source = made[net]
            owners[inst.getName()].add(name)
            stack.extend(n for p, n in new.pins[source].items() if n != net)
    new_flops = {inst.getName(): inst for inst in created if inst.getMaster().findMTerm("CLK") is not None}
    fed = defaultdict(set)
    for name in new_flops:
        for load, _ in new.loads.get(new.pins[name]["Q"], []):
            if load in new_points_names:
                fed[name].add(load)
            else:
                for net, (inst, source) in made.items():
                    if source == load:
                        fed[name].update(owners[inst.getName()])

    def mean(names):
        points = [block.findInst(n).getLocation() for n in names if block.findInst(n).isPlaced()]
        if not points:
            return None
        return (int(sum(p[0] for p in points) / len(points)), int(sum(p[1] for p in points) / len(points)))

    for step in range(20):
        for name, inst in sorted(new_flops.items()):
            point = mean(fed[name] - {name})
            if point:
                edits.place(inst, *point)
        for inst in created:
            if inst.getName() in owners:
                point = mean(owners[inst.getName()])
                if point:
                    edits.place(inst, *point)

    # ties at the mean of their loads
    for inst in created:
        if inst.isPlaced():
            continue
        points = [other.getInst().getLocation() for it in inst.getITerms() if it.getNet() is not None
                  and it.getNet().getSigType() not in ("POWER", "GROUND")
                  for other in it.getNet().getITerms() if other.getInst() != inst and other.getInst().isPlaced()]
        if points:
            edits.place(inst, int(sum(p[0] for p in points) / len(points)), int(sum(p[1] for p in points) / len(points)))
    unplaced = [inst.getName() for inst in created if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"FAIL new cells with no placed neighbour: {unplaced}")

    # new flops: clock from new leaf buffers beside them, reset and scan enable from their neighbours
    flops = sorted((inst for inst in created if inst.getMaster().findMTerm("CLK") is not None), key=lambda f: f.getName())
    report = {"changed_endpoints": [f"{n}/{p}" for n, p in changed], "new_registers": new_registers,
              "clock": [], "scan": []}

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # flip-flops within 150 um of a group's first share its leaf
    groups = []
    for flop in flops:
        for group in groups:
            if distance(group[0].getLocation(), flop.getLocation()) <= 150000:
                group.append(flop)
                break
        else:
            groups.append([flop])

    branches = []
    for net in block.getNets():
        name = net.getName()
        if not name.startswith("clknet_") or "leaf" not in name or not name.endswith(args.clock_net):
            continue
        sinks = [it for it in net.getITerms() if it.isInputSignal()]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if sinks and drivers and len(sinks) < 8 and all(BUFFER.match(it.getInst().getMaster().getName()) for it in sinks):
            branches.append((name, net, drivers[0].getInst().getLocation(), sinks[0].getInst().getMaster().getName()))
    if flops and not branches:
        sys.exit("FAIL no branch of the clock tree with room for a new leaf buffer")

    for index, group in enumerate(groups):
        x = int(sum(f.getLocation()[0] for f in group) / len(group))
        y = int(sum(f.getLocation()[1] for f in group) / len(group))
        branch_name, branch, _, master = min(branches, key=lambda b: (distance(b[2], (x, y)), b[0]))
        leaf = edits.inst(master, f"{args.prefix}clkbuf_leaf_{index}")
        edits.place(leaf, x, y)
        created.append(leaf)
        leaf_net = edits.net(f"{args.prefix}clknet_leaf_{index}", clock=True)
        edits.connect(leaf.findITerm("A"), branch)
        edits.connect(leaf.findITerm("X"), leaf_net)
        for flop in group:
            edits.connect(flop.findITerm("CLK"), leaf_net)
        report["clock"].append({"branch": branch_name, "leaf_buffer": leaf.getName(), "master": master,
                                "flops": [f.getName() for f in group]})

    # reset and scan enable from the nearest flip-flop of the same reset, on a net with room
    sources = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCE") is not None
               and inst.getMaster().findMTerm("CLK") is not None and inst not in flops]

    def nearest_pin_net(flop, pin, reference_net=None):
        best = None
        for inst in sources:
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                continue
            if reference_net is not None and new.pins.get(inst.getName(), {}).get(pin) != reference_net:
                continue
            net = iterm.getNet()
            if len([it for it in net.getITerms() if it.isInputSignal()]) >= 8:
                continue
            gap = distance(inst.getLocation(), flop.getLocation())
            if best is None or gap < best[0]:
                best = (gap, net)
        if best is None:
            sys.exit(f"FAIL no net with room for {flop.getName()}/{pin}")
        return best[1]

    for flop in flops:
        reset_net = new.pins[flop.getName()].get("RESET_B")
        if reset_net is not None:
            edits.connect(flop.findITerm("RESET_B"), nearest_pin_net(flop, "RESET_B", reset_net))
        edits.connect(flop.findITerm("SCE"), nearest_pin_net(flop, "SCE"))

    # each new flip-flop joins the top's chains just ahead of the nearest flip-flop on them
    chains = json.load(open(args.scan_chains[0]))
    for flop in flops:
        places = {}
        for chain in chains["chains"]:
            for segment in chain["segments"]:
                if segment.get("instance") is None:
                    for position, name in enumerate(segment["flops"]):
                        if position > 0 and name not in new_flops:
                            places[name] = (chain, segment)
        after_name = min(places, key=lambda n: (distance(block.findInst(n).getLocation(), flop.getLocation()), n))
        chain, segment = places[after_name]
        after = block.findInst(after_name)
        shift_in = after.findITerm("SCD").getNet()
        edits.disconnect(after.findITerm("SCD"))
        edits.connect(flop.findITerm("SCD"), shift_in)
        output = flop.findITerm("Q").getNet()
        if output is None:
            output = new_net()
            edits.connect(flop.findITerm("Q"), output)
        edits.connect(after.findITerm("SCD"), output)
        segment["flops"].insert(segment["flops"].index(after_name), flop.getName())
        chain["length"] = chain.get("length", 0) + 1
        report["scan"].append({"flop": flop.getName(), "chain": chain["name"], "before": after_name})
    json.dump(chains, open(args.scan_chains[1], "w"), indent=1)

    report["cells_added"] = sorted((inst.getName(), inst.getMaster().getName()) for inst in created)
    report["cells_removed"] = sorted(removed_cells)
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"cells added: {len(created)}, cells removed: {len(removed_cells)}")
    edits.write(args.out_tcl, created)


main()
