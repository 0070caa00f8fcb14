#!/usr/bin/env python3
# TopMetal2 check of a GDS
#
# Usage: check_no_topmetal2.py LAYOUT.gds LAYER.map
# Fails if any shape of the layout lies on a TopMetal2 layer of the map, or
# if the map names none.

import sys

import klayout.db as db

gds_file, map_file = sys.argv[1], sys.argv[2]

# Find the GDS layer numbers of TopMetal2
numbers = set()
with open(map_file) as text:
    for line in text:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "TopMetal2" and fields[2].isdigit():
            numbers.add(int(fields[2]))
if not numbers:
    sys.exit("check_no_topmetal2: FAIL no TopMetal2 layer in %s" % map_file)
print("check_no_topmetal2: TopMetal2 is GDS layer", " ".join(str(n) for n in sorted(numbers)))

# Count shapes on those layers in every cell, as placed under the top
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("check_no_topmetal2: FAIL %d top cells in %s" % (len(tops), gds_file))
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    count = sum(1 for _ in tops[0].begin_shapes_rec(index).each())
    if count:
        print("check_no_topmetal2: %d shapes on %d/%d" % (count, info.layer, info.datatype))
        found += count

if found:
    sys.exit("check_no_topmetal2: FAIL %d TopMetal2 shapes in %s" % (found, gds_file))
print("check_no_topmetal2: PASS no TopMetal2 shape in", gds_file)
