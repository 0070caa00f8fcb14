#!/usr/bin/env python3
# Power netlist with one fill cell dropped

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
with open(good_file) as netlist:
    text = netlist.read()

# Remove the first fill instance with its connections
match = re.search(r"^ *(sg13g2_fill_\d+) (\S+) \([^;]*\);\n", text, re.M)
if not match:
    sys.exit(f"fault: no fill cell in {good_file}")
with open(bad_file, "w") as netlist:
    netlist.write(text[:match.start()] + text[match.end():])
print(f"fault: {bad_file} lacks {match.group(2)} ({match.group(1)})")
