#!/usr/bin/env python3
# Two pins of one edge swapped in a DEF

import re
import sys

def_file, edge = sys.argv[1], sys.argv[2]
if edge not in ("north", "south", "east", "west"):
    sys.exit(f"fault: unknown edge {edge}")
text = open(def_file).read()

# Read the die and the pins section
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
if not die or not section:
    sys.exit(f"fault: no die area or pins section in {def_file}")
x_min, y_min, x_max, y_max = (int(value) for value in die.groups())

# Split each signal pin into its name line and its ports, and find its edge
# by the nearest side of the die
pins = []
for record in re.finditer(r"^ *- (\S+) (.*?\n)(.*?;\n)", section.group(1), re.M | re.S):
    if "USE SIGNAL" not in record.group(2):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record.group(3))
    if not place:
        continue
    x, y = int(place.group(1)), int(place.group(2))
    distances = {"west": x - x_min, "east": x_max - x, "south": y - y_min, "north": y_max - y}
    if min(distances, key=distances.get) == edge:
        along = x if edge in ("north", "south") else y
        pins.append((along, record.group(1), record.start(3) + section.start(1), record.end(3) + section.start(1)))
if len(pins) < 2:
    sys.exit(f"fault: fewer than two signal pins on the {edge} edge of {def_file}")

# Give the first two pins along the edge each other's ports
pins.sort()
(_, first, first_start, first_end), (_, second, second_start, second_end) = pins[:2]
first_ports, second_ports = text[first_start:first_end], text[second_start:second_end]
if first_start < second_start:
    text = text[:first_start] + second_ports + text[first_end:second_start] + first_ports + text[second_end:]
else:
    text = text[:second_start] + first_ports + text[second_end:first_start] + second_ports + text[first_end:]
open(def_file, "w").write(text)
print(f"fault: pins {first} and {second} swapped on the {edge} edge of {def_file}")
