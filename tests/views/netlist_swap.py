#!/usr/bin/env python3
# Netlist with two connections swapped

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
with open(good_file) as netlist:
    text = netlist.read()

# Find the first two signal pins on different nets
first = second = None
for match in re.finditer(r"\.(\w+)\(([^(){},]+)\)", text):
    if match.group(2).strip() in ("VDD", "VSS"):
        continue
    if first is None:
        first = match
    elif match.group(2) != first.group(2):
        second = match
        break
if second is None:
    sys.exit(f"fault: no two connections to swap in {good_file}")

# Swap their nets
text = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
        + first.group(2) + text[second.end(2):])
with open(bad_file, "w") as netlist:
    netlist.write(text)
print(f"fault: {bad_file} has pin {first.group(1)} on {second.group(2).strip()} "
      f"and pin {second.group(1)} on {first.group(2).strip()}")
