#!/usr/bin/env python3
# Abstract with a TopMetal2 obstruction

import sys

good_file = sys.argv[1]
bad_file = sys.argv[2] if len(sys.argv) > 2 else good_file
with open(good_file) as lef:
    text = lef.read()

# Add a 10 um square on TopMetal2 at the end of the obstructions
end = text.find("\n  END\nEND ")
if end < 0:
    sys.exit(f"fault: no obstructions in {good_file}")
text = text[:end] + "\n    LAYER TopMetal2 ;\n      RECT 100 100 110 110 ;" + text[end:]
with open(bad_file, "w") as lef:
    lef.write(text)
print(f"fault: TopMetal2 square at 100 100 um in {bad_file}")
