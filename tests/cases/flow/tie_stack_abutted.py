import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# TIE macro 1 set straight onto TIE macro 0, with no gap in the stack
lower = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_tie_store.u_ram0" in inst.getName()][0]
upper = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_tie_store.u_ram1" in inst.getName()][0]
upper.setPlacementStatus("PLACED")
upper.setLocation(upper.getLocation()[0], lower.getBBox().yMax())
upper.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
