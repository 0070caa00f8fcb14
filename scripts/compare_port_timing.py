#!/usr/bin/env python3
# Port timing of two releases

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_view_timing import read_report  # noqa: E402


# Figures at the ports in the sign-off pass: each input's worst setup and hold
# value, each output's late and early clock to output, and the insertion
def figures(report):
    values = {}
    for (pass_name, port, check, edge), records in report.inputs.items():
        if pass_name == "signoff" and records:
            values[("input " + check, port, edge)] = max(record["value"] for record in records)
    for (pass_name, port, edge), launches in report.outputs.items():
        if pass_name == "signoff":
            for clock, (late, late_wire, early, early_wire) in launches.items():
                values[("output late", port, edge)] = late
                values[("output early", port, edge)] = early
    for (pass_name, clock, edge), (early, late) in report.insertion.items():
        if pass_name == "signoff":
            values[("insertion", clock, edge)] = late
    return values


def main():
    parser = argparse.ArgumentParser(description="Port timing of two releases")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", type=Path, help="write the table as reStructuredText here")
    parser.add_argument("before", type=Path, help="views folder of the earlier release")
    parser.add_argument("after", type=Path, help="views folder of the later release")
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        before = figures(read_report(args.before / f"port_timing_{corner}.txt"))
        after = figures(read_report(args.after / f"port_timing_{corner}.txt"))
        if set(before) != set(after):
            sys.exit(f"compare_port_timing: {corner}: the releases time different ports or checks, "
                     f"such as {sorted(set(before) ^ set(after))[0]}")
        kinds = sorted({key[0] for key in before})
        for kind in kinds:
            keys = [key for key in before if key[0] == kind]
            changes = [(after[key] - before[key], key) for key in keys]
            moved = [change for change in changes if abs(change[0]) >= 0.5e-5]
            largest = max(changes, key=lambda change: abs(change[0]))
            rows.append((corner, kind, len(keys), len(moved), largest[0] * 1000, f"{largest[1][1]} {largest[1][2]}"))
            print(f"compare_port_timing: {corner}: {kind}: {len(moved)} of {len(keys)} changed, "
                  f"largest {largest[0] * 1000:+.2f} ps at {largest[1][1]} {largest[1][2]}")
    if args.table:
        lines = [".. list-table::", "   :header-rows: 1", "", "   * - Corner", "     - Figure", "     - Compared",
                 "     - Changed", "     - Largest change (ps)", "     - At"]
        for corner, kind, count, moved, largest, where in rows:
            lines += [f"   * - {corner}", f"     - {kind}", f"     - {count}", f"     - {moved}",
                      f"     - {largest:+.2f}", f"     - ``{where}``"]
        args.table.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
