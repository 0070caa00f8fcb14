#!/usr/bin/env python3
"""Pin position table of a routed block, from its DEF.

Writes a reStructuredText file with the outline, one row for each run of
bus bits on one edge at one pitch (signal pins), and the supply straps with
their ends, which are the block's feed points. Every figure comes from the
DEF's DIEAREA and PINS sections; a PINS entry that cannot be read stops the
script.
"""

import argparse
import re
import sys
from collections import OrderedDict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")


def fail(message):
    sys.exit(f"pin_table: FAIL {message}")


def read_def(path):
    units = None
    die = None
    pins = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS line")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path}: no DIEAREA line")
    die = [int(value) / units for value in match.groups()]
    match = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not match:
        fail(f"{path}: no PINS section")
    count = int(match.group(1))
    for entry in re.split(r"\n(?=\s*-\s)", match.group(2).strip()):
        entry = " ".join(line.strip() for line in entry.splitlines())
        start = PIN_START.match(entry)
        place = PLACED.search(entry)
        shapes = LAYER.findall(entry)
        direction = DIRECTION.search(entry)
        if not (start and place and shapes and direction):
            fail(f"{path}: unread PINS entry: {entry[:120]}")
        x0, y0 = int(place.group(1)), int(place.group(2))
        if place.group(3) != "N":
            fail(f"{path}: pin {start.group(1)} has orientation {place.group(3)}, which this table does not handle")
        boxes = []
        for layer, ax, ay, bx, by in shapes:
            boxes.append((layer, (x0 + int(ax)) / units, (y0 + int(ay)) / units,
                          (x0 + int(bx)) / units, (y0 + int(by)) / units))
        pins.append({"name": start.group(1), "use": "SPECIAL" if "+ SPECIAL" in entry else "SIGNAL",
                     "direction": direction.group(1), "boxes": boxes})
    if len(pins) != count:
        fail(f"{path}: PINS says {count}, read {len(pins)}")
    return die, pins


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": cx - die[0], "east": die[2] - cx, "south": cy - die[1], "north": die[3] - cy}
    return min(distances, key=distances.get)


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--title", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    signals = [pin for pin in pins if pin["use"] == "SIGNAL"]
    supplies = [pin for pin in pins if pin["use"] == "SPECIAL"]
    if not signals or not supplies:
        fail(f"{args.def_file}: {len(signals)} signal pins and {len(supplies)} supply pins")

    # Runs of bus bits: same bus, edge and layer, consecutive bits at one pitch
    runs = []
    signals.sort(key=lambda pin: (split_name(pin["name"])[0], split_name(pin["name"])[1] or 0))
    for pin in signals:
        if len(pin["boxes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("north", "south") else (box[2] + box[4]) / 2
        bus, bit = split_name(pin["name"])
        last = runs[-1] if runs else None
        if (last and bit is not None and last["bus"] == bus and last["edge"] == edge and last["layer"] == box[0]
                and last["bits"][-1] + 1 == bit and last["direction"] == pin["direction"]):
            step = round(along - last["positions"][-1], 3)
            if len(last["positions"]) == 1 or abs(step - last["pitch"]) < 1e-6:
                last["pitch"] = step
                last["bits"].append(bit)
                last["positions"].append(along)
                continue
        runs.append({"bus": bus, "edge": edge, "layer": box[0], "direction": pin["direction"],
                     "bits": [bit] if bit is not None else [], "positions": [along], "pitch": 0.0,
                     "name": pin["name"]})

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    runs.sort(key=lambda run: (order[run["edge"]], run["positions"][0]))

    lines = [f".. Generated by scripts/pin_table.py from {args.source}. Do not edit.", "",
             args.title, "=" * len(args.title), "",
             f"Outline {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, origin at ({die[0]:.2f}, {die[1]:.2f}). "
             f"{len(signals)} signal pins and {len(supplies)} supply pins. A position is the pin's centre "
             "along its edge: x on the north and south edges, y on the east and west edges.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Pins", "     - Edge", "     - Layer", "     - Direction", "     - First", "     - Last",
             "     - Pitch (um)"]
    for run in runs:
        if run["bits"]:
            name = run["bus"] + (f"[{run['bits'][0]}]" if len(run["bits"]) == 1
                                 else f"[{run['bits'][0]}:{run['bits'][-1]}]")
        else:
            name = run["name"]
        pitch = f"{run['pitch']:.2f}" if len(run["positions"]) > 1 else "-"
        lines += [f"   * - ``{name}``", f"     - {run['edge']}", f"     - {run['layer']}",
                  f"     - {run['direction'].lower()}", f"     - {run['positions'][0]:.2f}",
                  f"     - {run['positions'][-1]:.2f}", f"     - {pitch}"]
    lines += ["", "Supply straps, each from its south end to its north end (the feed points):", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Supply", "     - Layer", "     - x from (um)", "     - x to (um)", "     - y from (um)",
              "     - y to (um)"]
    for pin in supplies:
        for layer, x0, y0, x1, y1 in sorted(pin["boxes"], key=lambda box: box[1]):
            lines += [f"   * - {pin['name']}", f"     - {layer}", f"     - {x0:.2f}", f"     - {x1:.2f}",
                      f"     - {y0:.2f}", f"     - {y1:.2f}"]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(signals)} signal pins in {len(runs)} rows, "
          f"{sum(len(pin['boxes']) for pin in supplies)} supply straps, written to {args.output}")


if __name__ == "__main__":
    main()
