#!/usr/bin/env python3
# Moved power source

import re
import sys

config_file = sys.argv[1] if len(sys.argv) > 1 else "signoff/pfb.toml"
text = open(config_file).read()

# Move the first VDD source 10 um north, off the strap end
point = re.compile(r'(^sources\.VDD = \[\["TopMetal1", )([\d.]+), ([\d.]+)\]', re.M)
found = point.search(text)
if not found:
    sys.exit(f"fault: no VDD source in {config_file}")
x, y = float(found.group(2)), float(found.group(3))
text = text[:found.start()] + f"{found.group(1)}{x:.3f}, {y + 10.0:.3f}]" + text[found.end():]
open(config_file, "w").write(text)
print(f"fault: VDD source ({x:.3f}, {y:.3f}) moved to ({x:.3f}, {y + 10.0:.3f}) in {config_file}")
