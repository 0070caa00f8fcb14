#!/usr/bin/env python3
"""Timing record summary

Reads the folders that flow/timing_record.tcl writes and prints, for the
first one, the slack histogram of the core clock's setup endpoints, the
endpoints grouped by unit and register (the pipeline stage) with their
worst slack, and each SRAM's read and input paths; with a second folder
(a later stage, or the routed layout with the sign-off's parasitics), the
slack of the endpoints that both time, as the first minus the second.
"""

import argparse
import collections
import pathlib
import re
import statistics
import sys


def fail(message):
    print(f"timing_record: FAIL {message}")
    sys.exit(1)


def read_endpoints(folder):
    path = folder / "endpoints.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            rows[fields[0]] = (float(fields[1]), fields[2])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def register_of(pin):
    """Unit and register of a register pin, bits and bank indexes folded."""
    inst = re.sub(r"\$.*$", "", pin.rsplit("/", 1)[0]) if "/" in pin else pin
    inst = inst.replace("\\", "")
    match = re.match(r"^(.*)\.([A-Za-z_][A-Za-z_0-9]*?)((?:\[\d+\])*)$", inst)
    if not match:
        return inst, ""
    unit = re.sub(r"\[\d+\]", "[*]", match.group(1))
    return unit, match.group(2)


def histogram(rows, period):
    edges = [-0.5, -0.3, -0.2, -0.1, 0.0, 0.1, 0.2, 0.3, 0.5, 1.0, 2.0]
    counts = collections.Counter()
    for slack, _ in rows.values():
        for low, high in zip([-1e9] + edges, edges + [1e9]):
            if low <= slack < high:
                counts[(low, high)] += 1
                break
    print("Slack histogram of the core clock's setup endpoints")
    print()
    print("================  =========")
    print("Slack (ns)        Endpoints")
    print("================  =========")
    for low, high in zip([-1e9] + edges, edges + [1e9]):
        label = (f"below {high:+.1f}" if low < -1e8 else
                 f"{low:+.1f} and above" if high > 1e8 else f"{low:+.1f} to {high:+.1f}")
        print(f"{label:<16}  {counts[(low, high)]:>9,}")
    print("================  =========")
    print(f"{'all':<16}  {len(rows):>9,}")
    print()
    worst = min(slack for slack, _ in rows.values())
    failing = sum(1 for slack, _ in rows.values() if slack < 0)
    within = sum(1 for slack, _ in rows.values() if slack < 0.05 * period)
    print(f"worst {worst:+.3f} ns, {failing} failing, {within} below 5% of the period ({0.05 * period:.3f} ns)")
    print()


def classes(rows, period, count):
    groups = collections.defaultdict(list)
    for pin, (slack, start) in rows.items():
        unit, register = register_of(pin)
        _, start_register = register_of(start)
        if not start_register:
            start_register = start if "/" not in start else "SRAM read data"
        groups[(unit, register, start_register)].append(slack)
    limit = 0.1 * period
    print(f"Path classes by endpoint register and start register, worst first ({count} shown)")
    print()
    print("=======  =====================  ==================================================  ========================")
    print("Worst    Below 10% / all        Endpoint unit and register                          From register")
    print("=======  =====================  ==================================================  ========================")
    ordered = sorted(groups.items(), key=lambda item: min(item[1]))
    for (unit, register, start), slacks in ordered[:count]:
        near = sum(1 for slack in slacks if slack < limit)
        print(f"{min(slacks):+7.3f}  {near:>8} / {len(slacks):<10}  {unit + '.' + register:<50}  {start:<24}")
    print("=======  =====================  ==================================================  ========================")
    print()


def worst_paths(rows, count):
    print(f"The {count} worst setup paths, one to an endpoint")
    print()
    print("=======  ============================================================  ============================================")
    print("Slack    Endpoint                                                      Startpoint")
    print("=======  ============================================================  ============================================")
    for pin, (slack, start) in sorted(rows.items(), key=lambda item: item[1][0])[:count]:
        end = re.sub(r"\$[^/]*", "", pin).replace("\\", "")
        begin = re.sub(r"\$[^/]*", "", start).replace("\\", "")
        print(f"{slack:+7.3f}  {end:<60}  {begin:<44}")
    print("=======  ============================================================  ============================================")
    print()


def sram_paths(folder):
    path = folder / "sram_paths.txt"
    if not path.is_file():
        fail(f"{path} is missing")
    print("SRAM read and input paths")
    print()
    print("=============================  ==========  ===========")
    print("Macro                          Read (ns)   Input (ns)")
    print("=============================  ==========  ===========")
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read '{line}'")
        name = fields[0].replace("\\", "").replace(".u_sram", "").replace(".g_macro", "").replace(".u_macro", "")
        print(f"{name:<29}  {float(fields[1]):+10.3f}  {float(fields[3]):+11.3f}")
    print("=============================  ==========  ===========")
    print()


def compare(first, second, first_name, second_name, count):
    common = sorted(set(first) & set(second), key=lambda pin: second[pin][0])
    if not common:
        fail("the two records share no endpoint")
    offsets = [first[pin][0] - second[pin][0] for pin in common]
    worst = common[:count]
    worst_offsets = [first[pin][0] - second[pin][0] for pin in worst]
    print(f"{first_name} against {second_name}: {len(common):,} endpoints timed by both")
    print(f"  all endpoints: offset mean {statistics.mean(offsets):+.3f} ns, "
          f"from {min(offsets):+.3f} to {max(offsets):+.3f} ns")
    print(f"  {count} worst of {second_name}: offset mean {statistics.mean(worst_offsets):+.3f} ns, "
          f"from {min(worst_offsets):+.3f} to {max(worst_offsets):+.3f} ns")
    print(f"  worst: {first_name} {min(slack for slack, _ in first.values()):+.3f} ns, "
          f"{second_name} {min(slack for slack, _ in second.values()):+.3f} ns")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("record", type=pathlib.Path)
    parser.add_argument("--against", type=pathlib.Path, action="append", default=[])
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--classes", type=int, default=20)
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--paths", type=int, default=20)
    arguments = parser.parse_args()

    rows = read_endpoints(arguments.record)
    print(f"timing_record: {arguments.record}, {len(rows):,} endpoints")
    print()
    histogram(rows, arguments.period)
    classes(rows, arguments.period, arguments.classes)
    worst_paths(rows, arguments.paths)
    sram_paths(arguments.record)
    for other in arguments.against:
        compare(rows, read_endpoints(other), arguments.record.name, other.name, arguments.worst)


if __name__ == "__main__":
    main()
