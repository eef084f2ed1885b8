import json
import os
import sys

import odb
from openroad import Design, Tech

source, target, chains_file = sys.argv[1:4]
level = os.environ["LEVEL"]
branch_step_um = float(os.environ["SCAN_BRANCH_STEP"])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
port_buffer = db.findMaster("sg13g2_buf_2")
branch_step = int(round(branch_step_um * dbu))


def is_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Without a north strip the west pins lie beside the plain band over u_lane0, so their buffers go to the
# nearest corner of the spine instead.
outline_path = os.path.join(os.environ["OUT_DIR"], "outline.json")
outline = json.load(open(outline_path)) if level == "grd_top" and os.path.exists(outline_path) else {}


def buffer_place(bterm):
    x, y = pin_centre(bterm)
    if outline.get("bands"):
        spine = outline["spine"]
        x = max(x, int((spine[0] + 2.0) * dbu))
        y = min(y, int((spine[3] - 2.0) * dbu))
    return x, y


def driver(net):
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


# clock of a register: back from its clock pin through buffers, inverters and clock gates to a port
def clock_of(net):
    for _ in range(64):
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        output = driver(net)
        if output is None:
            return None
        inst = output.getInst()
        name = inst.getMaster().getName()
        if name.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# where a data pin comes from, back through buffers: a port name, a register, or None for logic
def data_source(net):
    for _ in range(32):
        if net is None:
            return None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        output = driver(net)
        if output is None:
            return None
        inst = output.getInst()
        if is_flop(inst):
            return inst
        if not inst.getMaster().getName().startswith("sg13g2_buf"):
            return None
        net = inst.findITerm("A").getNet()
    return None


flops = [i for i in block.getInsts() if is_flop(i)]
clock = {}
for flop in flops:
    clock[flop.getName()] = clock_of(flop.findITerm("CLK").getNet())
unclocked = [name for name, root in clock.items() if root is None]
if unclocked:
    sys.exit("scan stitch: %d registers with no clock port, first %s" % (len(unclocked), unclocked[0]))

# a synchronizer's first stage samples a port or another clock's register, and its Q loads only the second
# stage. The second stage follows it in the chain, so that no chain ends on a first stage and the first
# stage's output reaches nothing else. Registers that take held data across the clocks load logic, and are
# not paired.
async_ports = set(os.environ.get("ASYNC_PORTS", "").split())
follower = {}
for flop in flops:
    origin = data_source(flop.findITerm("D").getNet())
    if isinstance(origin, str):
        crossing = origin in async_ports
    else:
        crossing = origin is not None and clock[origin.getName()] != clock[flop.getName()]
    if not crossing:
        continue
    output = flop.findITerm("Q").getNet()
    loads = [t for t in output.getITerms() if t.isInputSignal() and t.getInst() != flop]
    if len(loads) == 1 and loads[0].getMTerm().getName() == "D" and is_flop(loads[0].getInst()):
        follower[flop.getName()] = loads[0].getInst()
print("synchronizers: %d, first stages %s" % (len(follower), " ".join(sorted(follower))))

# a unit is a register, or a synchronizer's two stages, at the first one's place
second_stages = {inst.getName() for inst in follower.values()}


def units_of(members):
    units = []
    for flop in members:
        if flop.getName() in second_stages:
            continue
        unit = [flop]
        while unit[-1].getName() in follower:
            unit.append(follower[unit[-1].getName()])
        units.append((centre(flop), unit))
    return units


# nearest neighbour from the chain's input, where a step into another clock gate's branch counts as a
# longer one. The tree's skew between branches then falls on few hops, and hold repair leaves the shift
# paths alone.
def chain_order(members, start):
    units = units_of(members)
    branch = [unit[0].findITerm("CLK").getNet().getName() for _, unit in units]
    left = set(range(len(units)))
    here, current = start, None
    order = []
    while left:
        def cost(index):
            (x, y), _ = units[index]
            return abs(x - here[0]) + abs(y - here[1]) + (branch_step if branch[index] != current else 0)
        index = min(left, key=cost)
        left.remove(index)
        here, current = units[index][0], branch[index]
        order += units[index][1]
    return order


def split_at_median(members, axis):
    ordered = sorted(members, key=lambda inst: (centre(inst)[axis], inst.getName()))
    half = len(ordered) // 2
    return ordered[:half], ordered[half:]


def remove_tie(net):
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("sg13g2_tie"):
            iterm.disconnect()
            odb.dbInst_destroy(inst)


def new_net(name):
    net = odb.dbNet_create(block, name)
    net.setSigType("SIGNAL")
    return net


def add_buffer(name, at, input_net, output_net):
    buffer = odb.dbInst_create(block, port_buffer, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("X").connect(output_net)
    buffer.setLocation(at[0], at[1])
    buffer.setPlacementStatus("PLACED")
    return buffer


# A chain that passes from the top's registers into a lane changes tree: the lane's registers hang below
# its own tree, behind the lane's clock pin. A lockup latch, open while the launching register's clock is
# low, holds the last bit for the first half of the next cycle, so the shift path into the lane is safe
# for hold whatever the skew between the two trees.
lockup_master = db.findMaster("sg13g2_dllrq_1")
tie_master = db.findMaster("sg13g2_tiehi")
lockups = []
gate_master = db.findMaster("sg13g2_and2_1")
scan_enable = block.findBTerm("scan_en").getNet()


def add_lockup(name, at, clock_net, input_net, output_net):
    latch = odb.dbInst_create(block, lockup_master, name)
    latch.findITerm("D").connect(input_net)
    latch.findITerm("Q").connect(output_net)
    latch.findITerm("GATE_N").connect(clock_net)
    tie = odb.dbInst_create(block, tie_master, name + "_tie")
    high = new_net(name + "_reset_b")
    tie.findITerm("L_HI").connect(high)
    latch.findITerm("RESET_B").connect(high)
    for inst in (latch, tie):
        inst.setLocation(at[0], at[1])
        inst.setPlacementStatus("PLACED")
    lockups.append(name)


# a buffer at each port, and each register's SCD on the previous one's Q
def stitch(index, elements):
    port = block.findBTerm("scan_in[%d]" % index)
    port_net = port.getNet()
    for iterm in list(port_net.getITerms()):
        iterm.disconnect()
    previous = new_net("scan_in_buffered_%d" % index)
    add_buffer("scan_in_buffer_%d" % index, buffer_place(port), port_net, previous)
    previous_clock = None
    for element in elements:
        if isinstance(element, tuple):
            lane, chain = element
            entry = lane.findITerm("scan_in[%d]" % chain)
            if entry.getNet() is not None:
                old = entry.getNet()
                entry.disconnect()
                if not [t for t in old.getITerms() if t.isInputSignal()]:
                    remove_tie(old)
                    odb.dbNet_destroy(old)
            box = entry.getBBox()
            if previous_clock is not None:
                name = "scan_lockup_%s_%d" % (lane.getName(), chain)
                latched = new_net(name + "_q")
                add_lockup(name, (box.xMin(), box.yMin()), previous_clock, previous, latched)
                previous = latched
            # a lane's scan input reads 0 while scan_en is 0, as the RTL ties it, so that the chain's bits
            # do not reach the lane outside shift
            gate_name = "scan_gate_%s_%d" % (lane.getName(), chain)
            gated = new_net(gate_name + "_x")
            gate = odb.dbInst_create(block, gate_master, gate_name)
            gate.findITerm("A").connect(previous)
            gate.findITerm("B").connect(scan_enable)
            gate.findITerm("X").connect(gated)
            gate.setLocation(box.xMin(), box.yMin())
            gate.setPlacementStatus("PLACED")
            entry.connect(gated)
            previous_clock = None
            exit_pin = lane.findITerm("scan_out[%d]" % chain)
            previous = exit_pin.getNet()
            if previous is None:
                previous = new_net("%s_scan_out_%d" % (lane.getName(), chain))
                exit_pin.connect(previous)
            continue
        scan_data = element.findITerm("SCD")
        scan_data.disconnect()
        scan_data.connect(previous)
        previous = element.findITerm("Q").getNet()
        previous_clock = element.findITerm("CLK").getNet()

    port = block.findBTerm("scan_out[%d]" % index)
    port_net = port.getNet()
    remove_tie(port_net)
    add_buffer("scan_out_buffer_%d" % index, buffer_place(port), previous, port_net)


chains = []


def record(index, elements, lane_lengths):
    flops_in_order = []
    segments = []
    for element in elements:
        if isinstance(element, tuple):
            lane, chain = element
            segments.append({"instance": lane.getName(), "scan_in": "scan_in[%d]" % chain,
                             "scan_out": "scan_out[%d]" % chain, "length": lane_lengths.get(chain)})
            continue
        if not segments or "flops" not in segments[-1]:
            segments.append({"instance": None, "flops": []})
        segments[-1]["flops"].append(element.getName())
        flops_in_order.append(element.getName())
    length = len(flops_in_order) + sum(s["length"] or 0 for s in segments if "length" in s)
    chains.append({"index": index, "name": "chain%d" % index, "clock": clocks_of_chain[index],
                   "scan_in": "scan_in[%d]" % index, "scan_out": "scan_out[%d]" % index, "length": length,
                   "segments": segments})
    print("chain %d (%s): %d registers, %d of them in this level" % (index, clocks_of_chain[index], length,
                                                                     len(flops_in_order)))


clocks_of_chain = {}
if level == "grd_lane":
    # two chains in clk, split north and south of the median
    roots = set(clock.values())
    if roots != {"clk"}:
        sys.exit("scan stitch: lane registers on clocks %s" % " ".join(sorted(roots)))
    south, north = split_at_median(flops, 1)
    clocks_of_chain = {0: "clk", 1: "clk"}
    orders = {index: chain_order(half, pin_centre(block.findBTerm("scan_in[%d]" % index)))
              for index, half in ((0, north), (1, south))}
    for index in (0, 1):
        stitch(index, orders[index])
        record(index, orders[index], {})
else:
    # chains 0 to 3 in clk: a quarter of the top's registers by place, then lane i's two chains.
    # chain 4 in pclk.
    lane_file = os.environ["LANE_CHAINS"]
    lane_chains = json.load(open(lane_file))["chains"]
    lane_lengths = {c["index"]: c["length"] for c in lane_chains}
    lanes = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "grd_lane"}
    core_flops = [f for f in flops if clock[f.getName()] == "clk"]
    apb_flops = [f for f in flops if clock[f.getName()] == "pclk"]
    others = set(clock.values()) - {"clk", "pclk"}
    if others:
        sys.exit("scan stitch: registers on clocks %s" % " ".join(sorted(others)))
    south, north = split_at_median(core_flops, 1)
    quarters = {}
    quarters["u_lane0"], quarters["u_lane1"] = split_at_median(north, 0)
    quarters["u_lane2"], quarters["u_lane3"] = split_at_median(south, 0)
    for index, name in enumerate(["u_lane0", "u_lane1", "u_lane2", "u_lane3"]):
        clocks_of_chain[index] = "clk"
        start = pin_centre(block.findBTerm("scan_in[%d]" % index))
        elements = chain_order(quarters[name], start) + [(lanes[name], 0), (lanes[name], 1)]
        stitch(index, elements)
        record(index, elements, lane_lengths)
    clocks_of_chain[4] = "pclk"
    order = chain_order(apb_flops, pin_centre(block.findBTerm("scan_in[4]")))
    stitch(4, order)
    record(4, order, {})

# every register on exactly one chain
placed = [name for c in chains for s in c["segments"] if "flops" in s for name in s["flops"]]
if sorted(placed) != sorted(f.getName() for f in flops):
    sys.exit("scan stitch: %d registers on chains, %d in the design" % (len(placed), len(flops)))

print("lockup latches: %d %s" % (len(lockups), " ".join(lockups)))

with open(chains_file, "w") as out:
    json.dump({"level": level, "chains": chains}, out, indent=1)
    out.write("\n")
design.writeDb(target)
