import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# one scan flop taken off its clock net
flop = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")][0]
flop.findITerm("CLK").disconnect()
design.writeDb(sys.argv[2])
