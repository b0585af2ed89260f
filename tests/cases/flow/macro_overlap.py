import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# TIE macro 2 moved onto TIE macro 0
macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
ram0 = [inst for name, inst in macros.items() if "u_tie_store" in name and "u_ram0" in name][0]
ram2 = [inst for name, inst in macros.items() if "u_tie_store" in name and "u_ram2" in name][0]
ram2.setPlacementStatus("PLACED")
ram2.setLocation(*ram0.getLocation())
ram2.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
