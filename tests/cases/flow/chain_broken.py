import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the scan input of one flop left open, so its chain stops there
flop = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")][100]
flop.findITerm("SI").disconnect()
design.writeDb(sys.argv[2])
