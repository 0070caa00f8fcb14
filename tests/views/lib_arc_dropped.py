#!/usr/bin/env python3
# Timing model without one output's late clock-to-output arc

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "chan_valid"
with open(good_file) as lib:
    text = lib.read()

# Find the port's arc from its clock that holds the late times, the one
# without an sdf_cond
pin = re.search(rf'^\s*pin\("{re.escape(port)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"fault: no pin {port} in {good_file}")
arcs = [arc for arc in re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S).finditer(text, pin.start(), pin.end())
        if "timing_type : rising_edge;" in arc.group() and "sdf_cond" not in arc.group()]
if len(arcs) != 1:
    sys.exit(f"fault: {port} has {len(arcs)} late clock-to-output arcs in {good_file}, not one")

# Drop it
text = text[:arcs[0].start()] + text[arcs[0].end():]
with open(bad_file, "w") as lib:
    lib.write(text)
print(f"fault: late clock-to-output arc of {port} dropped in {bad_file}")
