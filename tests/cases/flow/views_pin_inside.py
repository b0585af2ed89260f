import re
import sys

# moves the west pin adc_valid 5 um into the block
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"  PIN adc_valid\n.*?  END adc_valid\n", text, re.S)
if not pin:
    sys.exit("no pin adc_valid")
moved = re.sub(r"RECT  0 ([0-9.]+) ([0-9.]+) ([0-9.]+) ;",
               lambda match: f"RECT  5 {match.group(1)} {float(match.group(2)) + 5:.3f} {match.group(3)} ;",
               pin.group(0))
if moved == pin.group(0):
    sys.exit("adc_valid has no rectangle on the west edge")
open(target, "w").write(text.replace(pin.group(0), moved))
