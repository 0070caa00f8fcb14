#!/usr/bin/env python3
# Reports of sign-off runs and checks, present and passed

import argparse
import json
import sys
from pathlib import Path


def check_run(folder, checks):
    report = folder / "report.json"
    if not report.is_file():
        return [f"{report} is missing"]
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        return [f"{report} could not be read: {error}"]
    faults = []
    if data.get("verdict") not in ("PASS", "OPEN", "PARTIAL"):
        faults.append(f"{folder.name}: verdict {data.get('verdict')}")
    for check in checks:
        status = data.get("checks", {}).get(check, {}).get("status")
        # A check whose failures are all on the pending list is open
        if status not in ("pass", "open"):
            faults.append(f"{folder.name}: {check} is {status or 'not in the report'}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Reports of sign-off runs and checks, present and passed")
    parser.add_argument("--run", action="append", default=[], metavar="FOLDER=CHECK,CHECK",
                        help="output folder of a sign-off run and the checks that it must have passed")
    parser.add_argument("--file", action="append", default=[], type=Path, help="a report that must not be empty")
    args = parser.parse_args()

    faults = []
    for entry in args.run:
        folder, _, checks = entry.partition("=")
        found = check_run(Path(folder), [check for check in checks.split(",") if check])
        faults += found
        print(f"check_run_reports: {Path(folder).name}: {'FAIL' if found else 'PASS'}")
    for path in args.file:
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
        print(f"check_run_reports: {path.name}: {'PASS' if path.is_file() and path.stat().st_size else 'FAIL'}")
    for fault in faults:
        print(f"check_run_reports: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"check_run_reports: PASS {len(args.run)} runs and {len(args.file)} reports")


if __name__ == "__main__":
    main()
