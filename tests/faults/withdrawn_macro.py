#!/usr/bin/env python3
# Netlist with the withdrawn SRAM

import re
import sys

netlist_file = sys.argv[1]
history = re.compile(r"RM_IHPSG13_1P_256x\d+_c2_bm_bist ")
withdrawn = "RM_IHPSG13_1P_512x64_c2_bm_bist "

# Swap the master of the first history bank for the withdrawn macro. The
# history master is the 256-word SRAM of the level: 256x48 or 256x32.
with open(netlist_file) as netlist:
    text = netlist.read()
used = history.search(text)
if not used:
    sys.exit(f"fault: no 256-word history SRAM in {netlist_file}")
with open(netlist_file, "w") as netlist:
    netlist.write(text[:used.start()] + withdrawn + text[used.end():])
print(f"fault: {netlist_file} instantiates {withdrawn.strip()} once, in place of {used.group(0).strip()}")
