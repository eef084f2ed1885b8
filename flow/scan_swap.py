import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
scan_map = dict(pair.split(":") for pair in os.environ["SCAN_FLOPS"].split())

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDataBase()
enable = block.findBTerm("scan_en").getNet()

# each flop becomes its scan twin with the same name and connections. Until the chains are stitched,
# SCD takes the flop's own Q, so that shift holds and every scan pin sits on a timed path.
swapped = 0
for inst in list(block.getInsts()):
    old = inst.getMaster().getName()
    if old not in scan_map:
        continue
    master = db.findMaster(scan_map[old])
    name = inst.getName()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
    odb.dbInst_destroy(inst)
    twin = odb.dbInst_create(block, master, name)
    for pin, net in nets.items():
        if net is not None:
            twin.findITerm(pin).connect(net)
    output = nets["Q"]
    if output is None:
        output = odb.dbNet_create(block, name + "_q")
        twin.findITerm("Q").connect(output)
    twin.findITerm("SCD").connect(output)
    twin.findITerm("SCE").connect(enable)
    swapped += 1

left = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_map]
if left:
    raise SystemExit("scan swap left %d flops, first %s" % (len(left), left[0]))
print("scan swap: %d flops" % swapped)
design.writeDb(target)
