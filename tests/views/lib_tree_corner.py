#!/usr/bin/env python3
# Timing model with a clock's tree paths from another corner

import re
import sys

good_file, other_file, bad_file = sys.argv[1], sys.argv[2], sys.argv[3]
clock = sys.argv[4] if len(sys.argv) > 4 else "core_clk"


# Values of the clock's min and max tree path tables, with their places
def tree_tables(text, name):
    pin = re.search(rf'^\s*pin\("{re.escape(clock)}"\) {{\n.*?^    }}\n', text, re.M | re.S)
    if not pin:
        sys.exit(f"fault: no pin {clock} in {name}")
    tables = list(re.compile(r"timing_type : (?:min|max)_clock_tree_path;.*?values\(([^)]*)\);.*?values\(([^)]*)\);", re.S)
                  .finditer(text, pin.start(), pin.end()))
    if len(tables) != 2:
        sys.exit(f"fault: {clock} has {len(tables)} tree path arcs in {name}, not two")
    return tables


with open(good_file) as lib:
    text = lib.read()
with open(other_file) as lib:
    other = lib.read()

# Put the other corner's values in place of this corner's, last first so
# that the places stay valid
places = [(match.start(group), match.end(group)) for match in tree_tables(text, good_file) for group in (1, 2)]
values = [match.group(group) for match in tree_tables(other, other_file) for group in (1, 2)]
for (start, end), value in sorted(zip(places, values), reverse=True):
    if len(value.split(",")) != len(text[start:end].split(",")):
        sys.exit("fault: the two corners' tree path tables differ in size")
    text = text[:start] + value + text[end:]
with open(bad_file, "w") as lib:
    lib.write(text)
print(f"fault: tree paths of {clock} taken from {other_file} into {bad_file}")
