import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# B(0) turned upside down: its pins still face west, but it is no longer R0
macro = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_ram_b0" in inst.getName()][0]
macro.setPlacementStatus("PLACED")
macro.setOrient("MX")
macro.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
