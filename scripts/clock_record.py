#!/usr/bin/env python3
# Clock tree record

import argparse
import statistics
import sys
from collections import defaultdict


def read_sinks(path):
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"clock_record: FAIL cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (3, 4):
            sys.exit(f"clock_record: FAIL {path}:{number}: unparsed line: {line}")
        pin, master, arrival = fields[:3]
        cells = [cell.split(":") for cell in fields[3].split(",")] if len(fields) == 4 else []
        if any(len(cell) != 2 for cell in cells):
            sys.exit(f"clock_record: FAIL {path}:{number}: unparsed cell list")
        try:
            sinks[pin] = (master, float(arrival), cells)
        except ValueError:
            sys.exit(f"clock_record: FAIL {path}:{number}: arrival is not a number")
    if not sinks:
        sys.exit(f"clock_record: FAIL {path} holds no sink")
    return sinks


def is_macro(master):
    return master.startswith("RM_")


def group_of(cells, gate_cell):
    branch = next((name[len("clock_drive_"):] for name, _ in cells if name.startswith("clock_drive_")), "-")
    gated = any(master == gate_cell for _, master in cells)
    return branch, "gated" if gated else "free"


def pads_of(cells):
    return sum(1 for name, _ in cells if name.startswith("clock_pad"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks")
    parser.add_argument("--against", help="sinks of the same layout from another estimate")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--target", type=float)
    args = parser.parse_args()

    sinks = read_sinks(args.sinks)
    registers = {pin: sink for pin, sink in sinks.items() if not is_macro(sink[0])}
    times = [sink[1] for sink in registers.values()]
    mean = statistics.mean(times)
    print(f"clock_record: {args.sinks}")
    print(f"registers {len(times)}  mean {mean:.4f} ns  earliest {min(times):.4f}  latest {max(times):.4f}  "
          f"span {max(times) - min(times):.4f}")
    if args.target is not None:
        print(f"insertion target {args.target:.3f} ns, spare {args.target - mean:+.4f} ns")

    # Registers by trunk branch, free or behind a clock gate
    groups = defaultdict(list)
    for master, time, cells in registers.values():
        groups[group_of(cells, args.gate_cell)].append((time, pads_of(cells)))
    print(f"{'branch':<14} {'clock':<6} {'sinks':>5} {'earliest':>9} {'mean':>7} {'latest':>7} {'pads':>5}")
    for (branch, kind), members in sorted(groups.items()):
        values = [time for time, _ in members]
        print(f"{branch:<14} {kind:<6} {len(members):>5} {min(values):>9.4f} {statistics.mean(values):>7.4f} "
              f"{max(values):>7.4f} {statistics.mean(pads for _, pads in members):>5.2f}")

    # The latest register and the cells above it
    pin, (master, time, cells) = max(registers.items(), key=lambda item: item[1][1])
    print(f"latest {pin} at {time:.4f} ns through:")
    for name, cell in cells:
        print(f"    {name} ({cell})")

    # SRAM clock pins, apart
    for pin, (master, time, cells) in sorted(sinks.items()):
        if is_macro(master):
            print(f"sram {pin} {time:.4f} ns, {pads_of(cells)} pads")

    if not args.against:
        return
    other = read_sinks(args.against)
    missing = sorted(set(registers) - set(other))
    if missing:
        sys.exit(f"clock_record: FAIL {len(missing)} registers missing from {args.against} (first {missing[0]})")
    other_mean = statistics.mean(other[pin][1] for pin in registers)
    print(f"against {args.against}: mean {other_mean:.4f} ns, difference {mean - other_mean:+.4f} ns")
    shares = defaultdict(list)
    for pin, (master, time, cells) in registers.items():
        shares[group_of(cells, args.gate_cell)].append(time - other[pin][1])
    print(f"{'branch':<14} {'clock':<6} {'sinks':>5} {'mean diff':>10} {'share of mean':>14}")
    for key, differences in sorted(shares.items()):
        print(f"{key[0]:<14} {key[1]:<6} {len(differences):>5} {statistics.mean(differences):>+10.4f} "
              f"{sum(differences) / len(registers):>+14.4f}")


if __name__ == "__main__":
    main()
