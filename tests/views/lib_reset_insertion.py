#!/usr/bin/env python3
# Timing model whose reset setup counts the clock's insertion

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "core_rst_n"
clock = sys.argv[4] if len(sys.argv) > 4 else "core_clk"
with open(good_file) as lib:
    text = lib.read()


def pin_of(name):
    pin = re.search(rf'^\s*pin\("{re.escape(name)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
    if not pin:
        sys.exit(f"fault: no pin {name} in {good_file}")
    return pin


# Take the clock's shortest tree path at its sharpest edge as the insertion
clock_pin = pin_of(clock)
tree = re.compile(r"timing_type : min_clock_tree_path;.*?values\(\"([-\d.]+),", re.S).search(text, clock_pin.start(), clock_pin.end())
if not tree:
    sys.exit(f"fault: no min_clock_tree_path of {clock} in {good_file}")
insertion = float(tree.group(1))

# Lower both setup tables of the reset by it, the later one first
reset_pin = pin_of(port)
tables = list(re.compile(r"timing_type : setup_rising;.*?values\(([^)]*)\);.*?values\(([^)]*)\);", re.S)
              .finditer(text, reset_pin.start(), reset_pin.end()))
if len(tables) != 1:
    sys.exit(f"fault: {port} has {len(tables)} setup arcs in {good_file}, not one")
for group in (2, 1):
    lowered = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) - insertion:.5f}", tables[0].group(group))
    text = text[:tables[0].start(group)] + lowered + text[tables[0].end(group):]
with open(bad_file, "w") as lib:
    lib.write(text)
print(f"fault: setup of {port} lowered by the {insertion:.3f} ns insertion of {clock} in {bad_file}")
