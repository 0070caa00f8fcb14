#!/usr/bin/env python3
# Timing model with one output's rising and falling delays swapped

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "chan_valid"
with open(good_file) as lib:
    text = lib.read()

# Find the values of the port's late arc, rising and falling
pin = re.search(rf'^\s*pin\("{re.escape(port)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"fault: no pin {port} in {good_file}")
arcs = [arc for arc in re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S).finditer(text, pin.start(), pin.end())
        if "timing_type : rising_edge;" in arc.group() and "sdf_cond" not in arc.group()]
if len(arcs) != 1:
    sys.exit(f"fault: {port} has {len(arcs)} late clock-to-output arcs in {good_file}, not one")
arc = arcs[0]
rise = re.compile(r"cell_rise\(\S+\) \{\s*values\(([^)]*)\);", re.S).search(text, arc.start(), arc.end())
fall = re.compile(r"cell_fall\(\S+\) \{\s*values\(([^)]*)\);", re.S).search(text, arc.start(), arc.end())
if not rise or not fall:
    sys.exit(f"fault: the late arc of {port} lacks a rising or falling delay")

# Swap the two tables' values, the later one first
text = text[:fall.start(1)] + rise.group(1) + text[fall.end(1):]
text = text[:rise.start(1)] + fall.group(1) + text[rise.end(1):]
with open(bad_file, "w") as lib:
    lib.write(text)
print(f"fault: rising and falling clock-to-output delays of {port} swapped in {bad_file}")
