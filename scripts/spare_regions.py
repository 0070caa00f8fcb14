#!/usr/bin/env python3
# Spare cell clusters by floorplan region

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print("spare_regions: FAIL", text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--history", required=True, help="master of the history SRAMs")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{args.def_file}: no UNITS line")
    dbu = float(units.group(1))
    regions = {name: tuple(int(v) / dbu for v in box)
               for name, *box in re.findall(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)}
    channels = {name: box for name, box in regions.items() if name.startswith("channel_")}
    strip = regions.get("corridor_repeaters")
    pockets = [box for name, box in regions.items() if name.startswith("pass_")]
    if not channels or strip is None or len(pockets) != 2:
        fail("channel, corridor or pocket fences missing from the DEF")
    column_east = max(box[2] for box in channels.values())

    # Collect each cluster's cells
    place = re.compile(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|SOURCE \S+ \+ PLACED) \( (-?\d+) (-?\d+) \)", re.M)
    clusters = defaultdict(list)
    history = 0
    for name, master, x, y in place.findall(text):
        if master == args.history:
            history += 1
        match = re.match(re.escape(args.prefix) + r"(\d+_\d+)", name)
        if match:
            clusters[match.group(1)].append((int(x) / dbu, int(y) / dbu))
    if not clusters:
        fail(f"no cell named {args.prefix}* in the DEF")
    if history != 8:
        fail(f"{history} history SRAMs of {args.history}, expected 8")

    # Sort the clusters by region
    def region(x, y):
        if x < column_east:
            return "history column"
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in pockets):
            return "pockets"
        if strip[0] <= x <= strip[2]:
            return "corridor"
        return "middle column" if x < strip[0] else "east side"

    centres = {}
    counts = defaultdict(list)
    for cluster, cells in sorted(clusters.items()):
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        centres[cluster] = (x, y)
        counts[region(x, y)].append(cluster)
    sizes = sorted({len(cells) for cells in clusters.values()})
    print(f"spare_regions: {len(clusters)} clusters of {'/'.join(map(str, sizes))} cells; "
          f"history column east edge {column_east:.2f} um, corridor strip {strip[0]:.2f} to {strip[2]:.2f} um")
    for name in ("history column", "middle column", "corridor", "pockets", "east side"):
        members = counts.get(name, [])
        print(f"spare_regions: {name:15} {len(members):3} clusters  {' '.join(members)}")

    # Nearest clusters to each history channel's mouth
    for name, (x0, y0, x1, y1) in sorted(channels.items()):
        mouth = (x1, (y0 + y1) / 2.0)
        nearest = sorted(centres.items(), key=lambda item: abs(item[1][0] - mouth[0]) + abs(item[1][1] - mouth[1]))[:2]
        text = ", ".join(f"{cluster} at ({x:.0f}, {y:.0f}) um, {abs(x - mouth[0]) + abs(y - mouth[1]):.0f} um"
                         for cluster, (x, y) in nearest)
        print(f"spare_regions: {name} mouth at ({mouth[0]:.0f}, {mouth[1]:.0f}) um: {text}")


if __name__ == "__main__":
    main()
