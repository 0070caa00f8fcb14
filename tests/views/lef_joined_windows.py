#!/usr/bin/env python3
# Abstract with two pin windows joined

import re
import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Drop the first short Metal2 obstruction on the south edge, which stands
# between two pin windows
block = re.search(r"^    LAYER Metal2 ;\n(?:\s*RECT [^\n]*\n)+", text, re.M)
rect = None
for line in re.finditer(r"^\s*RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", block.group(0) if block else "", re.M):
    x0, y0, x1, y1 = (float(value) for value in line.groups())
    if y0 == 0 and x0 > 0 and x1 - x0 < 2:
        rect = line
        break
if not rect:
    sys.exit(f"fault: no obstruction between two Metal2 pins in {good_file}")
start = block.start() + rect.start()
text = text[:start] + text[block.start() + rect.end():]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: Metal2 obstruction {' '.join(rect.groups())} between two pin windows left out of {bad_file}")
