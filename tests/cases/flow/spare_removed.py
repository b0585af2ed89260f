import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# cluster 5 loses its longer hold delay cell
odb.dbInst_destroy(block.findInst("spare_c05_hb4"))
design.writeDb(sys.argv[2])
