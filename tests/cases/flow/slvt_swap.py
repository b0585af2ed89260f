import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
db = block.getDb()

# every second LVT cell swapped for its SLVT twin, the dont_touch spare cells aside, which odb does
# not let change
lvt = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")
       and inst.getMaster().getType() == "CORE" and not inst.isDoNotTouch()]
for inst in lvt[::2]:
    twin = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if twin is not None:
        inst.swapMaster(twin)
design.writeDb(sys.argv[2])
