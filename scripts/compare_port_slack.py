#!/usr/bin/env python3
# Port slack of two layouts at one period

import argparse
import sys
from pathlib import Path

# Port groups by interface, as the port budgets name them
GROUPS = [
    ("ddc_*", lambda port: port.startswith("ddc_")),
    ("chan_*", lambda port: port.startswith("chan_")),
    ("pass_in_*", lambda port: port.startswith("pass_in_")),
    ("pass_out_*", lambda port: port.startswith("pass_out_")),
    ("resets", lambda port: port in ("core_rst_n", "reg_rst_n")),
    ("reg_*", lambda port: port.startswith("reg_")),
    ("scan_*", lambda port: port.startswith("scan_")),
]
CHECKS = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold"}


def group_of(port):
    for name, matches in GROUPS:
        if matches(port):
            return name
    return "other"


def is_port(name):
    return "/" not in name


# Worst slack of each port path: (mode, corner, check, port) -> (slack, register).
# The sign-off keeps one path for each endpoint, so an input port is seen only
# at the registers where its path is the worst one.
def read_run(folder):
    timing = folder / "timing"
    if not timing.is_dir():
        sys.exit(f"compare_port_slack: FAIL {timing} is missing")
    paths = {}
    for table in sorted(timing.glob("*/*/sta.tsv")):
        mode, corner = table.parent.parent.name, table.parent.name
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[2] not in CHECKS:
                continue
            slack, endpoint, startpoint = float(fields[4]), fields[5], fields[6]
            if is_port(startpoint):
                port, register = startpoint, endpoint
            elif is_port(endpoint):
                port, register = endpoint, startpoint
            else:
                continue
            key = (mode, corner, CHECKS[fields[2]], port)
            if key not in paths or slack < paths[key][0]:
                paths[key] = (slack, register)
    if not paths:
        sys.exit(f"compare_port_slack: FAIL no port path in {timing}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Port slack of two layouts at one period")
    parser.add_argument("--labels", nargs=2, default=["before", "after"])
    parser.add_argument("--table", type=Path, required=True, help="reStructuredText table of each port group")
    parser.add_argument("--worse", type=Path, required=True, help="every port path whose slack fell")
    parser.add_argument("before", type=Path, help="sign-off output folder of the earlier layout")
    parser.add_argument("after", type=Path, help="sign-off output folder of the later layout")
    args = parser.parse_args()

    # Read both runs
    print(f"compare_port_slack: reading {args.before} and {args.after}")
    before = read_run(args.before)
    after = read_run(args.after)
    sessions = sorted({key[:2] for key in before})
    if sessions != sorted({key[:2] for key in after}):
        sys.exit(f"compare_port_slack: FAIL the runs time different modes and corners: "
                 f"{sessions} against {sorted({key[:2] for key in after})}")
    common = set(before) & set(after)
    alone = sorted(set(before) ^ set(after))

    # Worst slack of each group, mode, corner and check
    rows = []
    order = [name for name, _ in GROUPS] + ["other"]
    keys = sorted({(key[0], key[1], key[2], group_of(key[3])) for key in common},
                  key=lambda key: (order.index(key[3]), key[0], key[1], key[2]))
    for mode, corner, check, group in keys:
        members = sorted(key for key in common if key[:3] == (mode, corner, check) and group_of(key[3]) == group)
        worst_before = min(members, key=lambda key: before[key][0])
        worst_after = min(members, key=lambda key: after[key][0])
        fell = [key for key in members if after[key][0] < before[key][0] - 0.0005]
        largest = min(members, key=lambda key: after[key][0] - before[key][0])
        loss = min(0.0, after[largest][0] - before[largest][0])
        rows.append((group, mode, corner, check, len(members), before[worst_before][0], worst_before[3],
                     after[worst_after][0], worst_after[3], len(fell), loss, largest[3]))
        print(f"compare_port_slack: {group} {mode} {corner} {check}: {before[worst_before][0]:+.3f} -> "
              f"{after[worst_after][0]:+.3f} ns, {len(fell)} of {len(members)} ports worse, "
              f"largest loss {loss:+.3f} ns at {largest[3]}")

    # Group table
    lines = [".. list-table::", "   :header-rows: 1", "",
             "   * - Ports", "     - Mode", "     - Corner", "     - Check", "     - Ports timed",
             f"     - Worst slack, {args.labels[0]} (ns)", f"     - Worst slack, {args.labels[1]} (ns)",
             "     - Difference (ns)", "     - Ports worse", "     - Largest loss of a port (ns)"]
    for group, mode, corner, check, count, slack_before, port_before, slack_after, port_after, fell, loss, port in rows:
        lines += [f"   * - ``{group}``", f"     - {mode}", f"     - {corner}", f"     - {check}", f"     - {count}",
                  f"     - {slack_before:+.3f} (``{port_before}``)", f"     - {slack_after:+.3f} (``{port_after}``)",
                  f"     - {slack_after - slack_before:+.3f}", f"     - {fell}",
                  f"     - {loss:+.3f} (``{port}``)" if fell else "     - none"]
    args.table.write_text("\n".join(lines) + "\n")

    # Every port path that lost slack, the largest loss first
    worse = sorted((key for key in common if after[key][0] < before[key][0] - 0.0005),
                   key=lambda key: (round(after[key][0] - before[key][0], 6), key))
    text = [f"# port paths whose slack fell from {args.labels[0]} to {args.labels[1]}, in ns",
            "# mode corner check port slack_before slack_after difference register_before register_after"]
    for key in worse:
        text.append(" ".join([*key, f"{before[key][0]:+.3f}", f"{after[key][0]:+.3f}",
                              f"{after[key][0] - before[key][0]:+.3f}", before[key][1], after[key][1]]))
    for key in alone:
        run = args.labels[0] if key in before else args.labels[1]
        text.append(f"# timed in {run} only: {' '.join(key)}")
    args.worse.write_text("\n".join(text) + "\n")
    print(f"compare_port_slack: {len(worse)} of {len(common)} port paths worse, {len(alone)} timed in one run only")
    print(f"compare_port_slack: wrote {args.table} and {args.worse}")


if __name__ == "__main__":
    main()
