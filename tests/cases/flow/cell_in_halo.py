import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# a flop moved against the pin edge of A(0), inside its halo
macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_ram_a0" in inst.getName()][0]
flop = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")][0]
box = macro.getBBox()
flop.setLocation(box.xMax() + 100, box.yMin() + 27000)
design.writeDb(sys.argv[2])
