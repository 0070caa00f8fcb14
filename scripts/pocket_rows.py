#!/usr/bin/env python3
# Rail drop and current of the pocket rows

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(text):
    print("pocket_rows: FAIL", text)
    sys.exit(1)


# Read macros, fences and TopMetal1 straps of the routed DEF
def read_def(path, master):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = float(units.group(1))
    macro_pattern = re.compile(r"^\s*- (\S+) " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    macros = [(name.replace("\\", ""), int(x) / dbu, int(y) / dbu) for name, x, y, _ in macro_pattern.findall(text)]
    regions = {name: tuple(int(v) / dbu for v in box)
               for name, *box in re.findall(r"^\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)}
    straps = defaultdict(set)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not special:
        fail(f"{path}: no SPECIALNETS")
    net = None
    for line in special.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        stripe = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
        if stripe and stripe.group(1) == stripe.group(2):
            straps[net].add(int(stripe.group(1)) / dbu)
    return macros, regions, straps


# Read the size of a macro master from its LEF
def macro_size(lef, master):
    text = Path(lef).read_text()
    block = re.search(r"MACRO " + re.escape(master) + r"\b(.*?)END " + re.escape(master), text, re.S)
    size = block and re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(1))
    if not size:
        fail(f"{lef}: no SIZE of {master}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", required=True)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--rail-width", type=float, default=0.44)
    parser.add_argument("--limit-ma-per-um", type=float, default=1.0)
    args = parser.parse_args()

    macros, regions, straps = read_def(args.def_file, args.master)
    width, height = macro_size(args.lef, args.master)
    pockets = [box for name, box in regions.items() if name.startswith("pass_")]
    if len(macros) != 2 or len(pockets) != 2:
        fail(f"found {len(macros)} macros of {args.master} and {len(pockets)} pocket fences, expected 2 and 2")
    pocket_east = max(box[2] for box in pockets)
    limit_ua = args.limit_ma_per_um * args.rail_width * 1000.0

    print(f"pocket_rows: {args.master} macros {', '.join(name for name, _, _ in macros)}; pocket east edge {pocket_east:.2f} um")
    print(f"pocket_rows: Metal1 rail limit {limit_ua:.0f} uA ({args.limit_ma_per_um} mA/um x {args.rail_width} um)")
    print("net  bank                            rows  west strap  east strap  fed    worst drop  worst rail current")
    worst = {}
    for net in ("VDD", "VSS"):
        voltage_file = Path(args.ir) / f"{net}.voltage.csv"
        current_file = Path(args.ir) / f"{net}.current.csv"
        if not voltage_file.is_file() or not current_file.is_file():
            fail(f"{voltage_file} or {current_file} missing")
        if not straps.get(net):
            fail(f"no TopMetal1 straps of {net} in the DEF")
        with open(voltage_file) as handle:
            pins = [(float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                    for row in csv.DictReader(handle) if row["Layer"] == "Metal1"]
        with open(current_file) as handle:
            pieces = [(float(row["Node0 X location"]), float(row["Node1 X location"]),
                       float(row["Node0 Y location"]), float(row["Current"]))
                      for row in csv.DictReader(handle)
                      if row["Node0 Layer"] == "Metal1" and row["Node1 Layer"] == "Metal1"
                      and row["Node0 Y location"] == row["Node1 Y location"]]
        if not pins or not pieces:
            fail(f"{net}: no Metal1 pins or rail pieces read")
        for name, x, y in macros:
            east = x + width
            west_straps = [s for s in straps[net] if s < pocket_east and s > east]
            east_strap = min((s for s in straps[net] if s > pocket_east), default=None)
            if east_strap is None:
                fail(f"{net}: no strap east of the pocket")
            west_strap = min(west_straps) if west_straps else None
            fed = "both" if west_strap is not None else "east"
            x1 = east_strap
            rows = defaultdict(list)
            for px, py, volts in pins:
                if east <= px <= x1 and y <= py <= y + height:
                    drop = (args.supply - volts) if net == "VDD" else volts
                    rows[round(py, 3)].append(drop)
            beside = [(py, abs(current)) for x0, xa, py, current in pieces
                      if min(x0, xa) >= east and max(x0, xa) <= x1 and y <= py <= y + height]
            currents = [current for _, current in beside]
            if not rows or not currents:
                fail(f"{net} {name}: no pins or rail pieces beside the bank")
            drop = max(max(values) for values in rows.values())
            current = max(currents) * 1e6
            worst[(net, name)] = (drop, current)
            west_text = f"{west_strap:10.2f}" if west_strap is not None else "      none"
            print(f"{net:4} {name:31} {len({py for py, _ in beside}):4}  {west_text}  {east_strap:10.2f}  {fed:5}  "
                  f"{drop * 1e3:7.2f} mV  {current:6.0f} uA ({100.0 * current / limit_ua:.0f}% of limit)")
    drop_net, drop_bank = max(worst, key=lambda key: worst[key][0])
    current_net, current_bank = max(worst, key=lambda key: worst[key][1])
    print(f"pocket_rows: worst drop {worst[(drop_net, drop_bank)][0] * 1e3:.2f} mV ({drop_net}, {drop_bank}); "
          f"worst rail current {worst[(current_net, current_bank)][1]:.0f} uA ({current_net}, {current_bank})")


if __name__ == "__main__":
    main()
