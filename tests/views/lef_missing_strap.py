#!/usr/bin/env python3
# Abstract with a supply strap left out

import re
import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Drop the first rectangle of VDD
pin = re.search(r"^  PIN VDD\n.*?^  END VDD$", text, re.M | re.S)
rect = pin and re.compile(r"^\s*RECT\s+([^;]+);\n", re.M).search(text, pin.start(), pin.end())
if not rect:
    sys.exit(f"fault: no VDD strap in {good_file}")
text = text[:rect.start()] + text[rect.end():]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: VDD strap {rect.group(1).strip()} left out of {bad_file}")
