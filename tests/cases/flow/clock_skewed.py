import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def leaf_nets(net):
    leaves = []
    sinks = 0
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                leaves += leaf_nets(output)
        else:
            sinks += 1
    return leaves + ([net] if sinks else [])


gate = next(inst for inst in block.getInsts()
            if re.fullmatch(r"u_clkgen.u_gate_div2.u_cell", inst.getName().replace("\\", "")))
leaves = sorted(leaf_nets(gate.findITerm("GCLK").getNet()), key=lambda net: net.getName())
leaf = max(leaves, key=lambda net: sum(1 for iterm in net.getITerms() if iterm.isInputSignal()))

# ten small buffers between the leaf buffer and its flops
master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
driver = next(iterm for iterm in leaf.getITerms() if iterm.isOutputSignal())
_, x, y = driver.getAvgXY()
sinks = [iterm for iterm in leaf.getITerms() if iterm.isInputSignal()]
net = leaf
for index in range(10):
    buffer = odb.dbInst_create(block, master, f"clock_skewed_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"clock_skewed_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
for iterm in sinks:
    iterm.disconnect()
    iterm.connect(net)
print(f"{len(sinks)} sinks of {leaf.getName()} behind ten buffers")
design.writeDb(sys.argv[2])
