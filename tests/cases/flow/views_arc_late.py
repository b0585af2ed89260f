import re
import sys

# makes the clock-to-output arcs of tie_tvalid 20 ps later in the early (hold) model
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r'    pin\("tie_tvalid"\) \{\n.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit("no pin tie_tvalid")


def later(match):
    values = ",".join(f"{float(value) + 20:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


moved = re.sub(r'(cell_(?:rise|fall)\(template_\d+\) \{\n\s*index_1\("[^"]*"\);\n\s*)values\("([^"]*)"\);', later,
               pin.group(0))
if moved == pin.group(0):
    sys.exit("tie_tvalid has no clock-to-output table")
open(target, "w").write(text.replace(pin.group(0), moved))
