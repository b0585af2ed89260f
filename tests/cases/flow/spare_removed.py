import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# cluster 5 loses its longer hold delay cell
delay = block.findInst("spare_c05_hb4")
delay.setDoNotTouch(False)
block.findNet("spare_c05_lo").setDoNotTouch(False)
odb.dbInst_destroy(delay)
block.findNet("spare_c05_lo").setDoNotTouch(True)
design.writeDb(sys.argv[2])
