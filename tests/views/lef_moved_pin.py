#!/usr/bin/env python3
# Abstract with a signal pin moved along its edge

import re
import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Find the first signal pin and its rectangle
pin = re.search(r"^  PIN (\S+)\n.*?^  END \1$", text, re.M | re.S)
while pin and "USE SIGNAL" not in pin.group(0):
    pin = re.compile(r"^  PIN (\S+)\n.*?^  END \1$", re.M | re.S).search(text, pin.end())
if not pin:
    sys.exit(f"fault: no signal pin in {good_file}")
rect = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, pin.start(), pin.end())
x0, y0, x1, y1 = (float(value) for value in rect.groups())

# Move it by half a micron along the edge that it lies on
dx, dy = (0.5, 0.0) if x1 - x0 < y1 - y0 else (0.0, 0.5)
moved = f"RECT {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
text = text[:rect.start()] + moved + text[rect.end():]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: pin {pin.group(1)} moved by {dx:g} {dy:g} um in {bad_file}")
