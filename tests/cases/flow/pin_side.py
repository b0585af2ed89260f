import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()

# adc_data[5] placed on the east edge beside the stream
design.evalTclString("place_pin -pin_name {adc_data[5]} -layer M4 -location "
                     f"{{{block.getDieArea().xMax() / block.getDbUnitsPerMicron()} 100}} -pin_size {{0.024 0.3}}")
design.writeDb(sys.argv[2])
