#!/usr/bin/env python3
# Abstract with a hole in the Metal4 obstruction

import re
import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Split the first Metal4 rectangle around a 20 um gap at its middle
rect = re.search(r"^(\s*LAYER Metal4 ;\n)(\s*)RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;\n", text, re.M)
if not rect:
    sys.exit(f"fault: no Metal4 obstruction in {good_file}")
x0, y0, x1, y1 = (float(value) for value in rect.groups()[2:])
middle = (x0 + x1) / 2
indent = rect.group(2)
split = (f"{indent}RECT {x0:g} {y0:g} {middle - 10:g} {y1:g} ;\n"
         f"{indent}RECT {middle + 10:g} {y0:g} {x1:g} {y1:g} ;\n")
text = text[:rect.start(2)] + split + text[rect.end():]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: Metal4 obstruction open from x {middle - 10:g} to {middle + 10:g} um in {bad_file}")
