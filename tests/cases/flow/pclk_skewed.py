import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the pclk leaf net of u_apb_regs.cfg_lower[0]
register = next(inst for inst in block.getInsts()
                if re.fullmatch(r"u_apb_regs\.cfg_lower\[0\]\S*", inst.getName().replace("\\", "")))
leaf = register.findITerm("CLK").getNet()

# ten small buffers between the leaf buffer and its flops
master = design.getDb().findMaster("BUFx2_ASAP7_75t_L")
driver = next(iterm for iterm in leaf.getITerms() if iterm.isOutputSignal())
_, x, y = driver.getAvgXY()
sinks = [iterm for iterm in leaf.getITerms() if iterm.isInputSignal()]
net = leaf
for index in range(10):
    buffer = odb.dbInst_create(block, master, f"pclk_skewed_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"pclk_skewed_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
for iterm in sinks:
    iterm.disconnect()
    iterm.connect(net)
print(f"{len(sinks)} sinks of {leaf.getName()} behind ten buffers")
design.writeDb(sys.argv[2])
