#!/usr/bin/env python3
# Timing model with one input's setup raised by 50 ps

import re
import sys

good_file, bad_file = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "ddc_first"
with open(good_file) as lib:
    text = lib.read()

# Find the port's setup arc and its rising data table
pin = re.search(rf'^\s*pin\("{re.escape(port)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
if not pin:
    sys.exit(f"fault: no pin {port} in {good_file}")
arc = re.compile(r"timing_type : setup_rising;\s*rise_constraint\(\S+\) \{\s*values\((.*?)\);", re.S).search(text, pin.start(), pin.end())
if not arc:
    sys.exit(f"fault: no setup arc of {port} in {good_file}")

# Raise every value of the table
raised = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group()) + 0.050:.5f}", arc.group(1))
text = text[:arc.start(1)] + raised + text[arc.end(1):]
with open(bad_file, "w") as lib:
    lib.write(text)
print(f"fault: setup of {port} on a rising edge raised by 50 ps in {bad_file}")
