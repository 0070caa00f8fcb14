#!/usr/bin/env python3
# Supply feed points of the block

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Print the sign-off power sources: both ends of every "
                    "TopMetal1 strap of each supply net, read from a DEF.")
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the units and the special nets
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("power_sources: no UNITS line in " + args.def_file)
    scale = float(units.group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("power_sources: no SPECIALNETS section")

    # Collect the upright TopMetal1 stripes of each net
    ends = {}
    net = None
    stripe = re.compile(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        found = stripe.search(line)
        if found and net:
            x0, y0, x1, y1 = (int(value) for value in found.groups())
            if x0 != x1:
                continue
            # Take each end 1.5 um inside the strap, on its centre line
            inset = 1.5
            ends.setdefault(net, []).append((x0 / scale, min(y0, y1) / scale + inset))
            ends.setdefault(net, []).append((x0 / scale, max(y0, y1) / scale - inset))
    if not ends:
        sys.exit("power_sources: no TopMetal1 stripe found")

    # Print one TOML line a net
    for net in sorted(ends):
        points = ", ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in sorted(ends[net]))
        print(f"sources.{net} = [{points}]")
        print(f"power_sources: {net} fed at {len(ends[net])} points", file=sys.stderr)


if __name__ == "__main__":
    main()
