#!/usr/bin/env python3
"""Trial summary

Collects the reports of a placed trial of the floorplan into one text:
outline, regions, congestion, timing, SRAM paths, port registers, port
paths and power. Fails on a missing report or a line it cannot read.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"trial_summary: FAIL {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def grab(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {what}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path, help="the level's build folder")
    parser.add_argument("--name", required=True, help="name of the trial")
    args = parser.parse_args()
    build = args.build
    trial = build / "trial"
    lines = [f"Trial {args.name}", ""]

    # Outline and regions at the floorplan
    floor = read(build / "floorplan" / "floorplan.log")
    lines.append(grab(r"^floorplan: fixed die .*$|^floorplan: computed die .*$", floor, "die line").group(0))
    for line in floor.splitlines():
        if re.match(r"floorplan: (channel of the coefficient pair|corridor from|crossing beside|coefficient channel kept|fence \w+_registers|"
                    r"u_coef\.|  +\w+ +\d+ um2 of cells)", line):
            lines.append(line)
    lines.append("")

    # Placed density by region
    lines.append("Placed density by region (place stage)")
    lines.append(read(build / "place" / "density.rpt").rstrip())
    lines.append("")

    # Global route of the placement
    congestion = build / "place" / "congestion"
    lines.append("Global route of the placement")
    lines.append(read(congestion / "congestion.rpt").rstrip())
    log = read(congestion / "congestion.log")
    overflow = re.findall(r"GRT-9038\] (Overflow: .*)$", log, re.M)
    length = grab(r"GRT-0018\] Total wirelength: (\d+) um", log, "wire length")
    lines.append(f"final {overflow[-1] if overflow else 'no overflow reported'}")
    lines.append(f"global route wire length {int(length.group(1)):,} um")
    lines.append("")

    # Timing at placement
    timing = read(build / "place" / "timing.rpt")
    worst = grab(r"^worst slack max (\S+)", timing, "worst slack")
    tns = grab(r"^tns max (\S+)", timing, "total negative slack")
    lines.append(f"Placement timing at the slow corner: worst setup {float(worst.group(1)):+.3f} ns, "
                 f"total negative {float(tns.group(1)):.2f} ns")
    lines.append("")
    lines.append(read(trial / "timing_record.txt").rstrip())
    lines.append("")

    # Port registers and port paths
    registers = read(trial / "port_registers.log")
    verdict = grab(r"^check_port_registers: (PASS|FAIL).*$", registers, "port register verdict")
    lines.append("Port registers: " + verdict.group(0).split(": ", 1)[1])
    lines.extend(line for line in registers.splitlines() if line.startswith("check_port_registers: FAIL "))
    lines.append("")
    lines.append("Port paths at the slow corner (worst setup and hold of each group)")
    lines.append(read(trial / "port_paths.txt").rstrip())
    lines.append("")

    # Power estimate
    power = read(trial / "power.rpt")
    total = grab(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power, "total power")
    lines.append(f"Estimated power at placement (default activity): {float(total.group(4)) * 1e3:.2f} mW")

    (trial / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
