#!/usr/bin/env python3
# Abstract with an obstruction over a signal pin

import re
import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Find the last signal pin's layer and rectangle
pins = [pin for pin in re.finditer(r"^  PIN (\S+)\n.*?^  END \1$", text, re.M | re.S) if "USE SIGNAL" in pin.group(0)]
if not pins:
    sys.exit(f"fault: no signal pin in {good_file}")
shape = re.search(r"LAYER (\S+) ;\s*RECT\s+([^;]+);", pins[-1].group(0).split("PORT", 1)[1])
layer, rect = shape.group(1), shape.group(2).strip()

# Add the same rectangle to the obstructions of that layer
block = re.search(rf"^  OBS\n.*?^    LAYER {layer} ;\n", text, re.M | re.S)
if not block:
    sys.exit(f"fault: no {layer} obstruction in {good_file}")
text = text[:block.end()] + f"      RECT {rect} ;\n" + text[block.end():]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: {layer} obstruction over pin {pins[-1].group(1)} at {rect} in {bad_file}")
