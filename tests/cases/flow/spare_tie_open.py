import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the A input of cluster 3's NAND2 taken off its tie
block.findInst("spare_c03_nand2").findITerm("A").disconnect()
design.writeDb(sys.argv[2])
