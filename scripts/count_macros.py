#!/usr/bin/env python3
# Macro masters of a netlist or DEF against a level's list

import argparse
import re
import sys


def count_masters(path):
    text = open(path).read()
    counts = {}
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        names = re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", section.group(1), re.M)
    else:
        names = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M)
    for name in names:
        counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", action="append", required=True, help="MASTER=COUNT, once for each macro master allowed")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        master, count = item.split("=")
        expected[master] = int(count)

    failed = False
    for path in args.files:
        try:
            counts = count_masters(path)
        except (OSError, ValueError) as error:
            print(f"count_macros: FAIL {error}")
            failed = True
            continue
        for master in sorted(set(expected) | set(counts)):
            found = counts.get(master, 0)
            want = expected.get(master, 0)
            verdict = "ok" if found == want else "FAIL"
            failed |= found != want
            print(f"count_macros: {verdict} {path}: {master} {found} (expected {want})")
    print("count_macros: FAIL" if failed else "count_macros: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
