import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# the A input of cluster 3's NAND2 taken off its tie; odb refuses the edit on a dont_touch cell
nand = block.findInst("spare_c03_nand2")
tie = block.findNet("spare_c03_lo")
nand.setDoNotTouch(False)
tie.setDoNotTouch(False)
nand.findITerm("A").disconnect()
nand.setDoNotTouch(True)
tie.setDoNotTouch(True)
design.writeDb(sys.argv[2])
