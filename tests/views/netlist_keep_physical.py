#!/usr/bin/env python3
# Plain netlist with a physical-only cell left in

import re
import sys

plain_file, power_file, bad_file = sys.argv[1], sys.argv[2], sys.argv[3]
with open(power_file) as netlist:
    power = netlist.read()
with open(plain_file) as netlist:
    plain = netlist.read()

# Copy the first fill cell of the power netlist, without its supplies
match = re.search(r"^ *(sg13g2_fill_\d+) (\S+) \(", power, re.M)
if not match:
    sys.exit(f"fault: no fill cell in {power_file}")
if re.search(rf"^ *\S+ {re.escape(match.group(2))} \(", plain, re.M):
    sys.exit(f"fault: {plain_file} already holds {match.group(2)}")
end = plain.rindex("endmodule")
with open(bad_file, "w") as netlist:
    netlist.write(plain[:end] + f" {match.group(1)} {match.group(2)} ();\n" + plain[end:])
print(f"fault: {bad_file} holds {match.group(2)} ({match.group(1)})")
