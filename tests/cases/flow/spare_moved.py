import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# cluster 7's flop pushed one site east, as a legaliser might
flop = block.findInst("spare_c07_dff")
x, y = flop.getLocation()
flop.setPlacementStatus("PLACED")
flop.setLocation(x + 54, y)
flop.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
