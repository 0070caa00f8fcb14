#!/usr/bin/env python3
# Glitch power of the routed block

import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ("zero", "timed")
TITLES = {"zero": "without delays", "timed": "with delays"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage")


def figure(log, name):
    match = re.search(rf"^FIGURE {name} (\S+)$", log, re.M)
    return float(match.group(1)) if match else None


def read_run(folder, run, period_ns, min_annotated):
    """Read one run's bench log, window run, activity and power; return its figures and faults."""
    faults = []
    result = {}

    # Bench run and its window
    bench = folder / f"{run}_bench.log"
    log = bench.read_text(errors="replace") if bench.is_file() else ""
    if not re.search(r"^BENCH PASS$", log, re.M):
        faults.append(f"{run}: {bench.name} has no BENCH PASS")
    start, end = figure(log, "sustained_start_ns"), figure(log, "sustained_end_ns")
    if start is None or end is None or end <= start:
        faults.append(f"{run}: {bench.name} gives no sustained window")
        return result, faults
    result["window"] = (start, end)
    summary = read_summary(folder / f"{run}_summary.txt")
    result["summary"] = summary

    # Window run: stopped at the window's end, with no mismatch on the way
    stop = float(summary["stop_ns"][0]) if summary.get("stop_ns") else None
    if stop is None or not end - period_ns < stop <= end:
        faults.append(f"{run}: the window run did not stop within a cycle of {end} ns "
                      f"(stop {stop if stop is not None else 'missing'} in {run}_summary.txt)")
    window_log = folder / f"{run}_window.log"
    text = window_log.read_text(errors="replace") if window_log.is_file() else "missing"
    bad = [line for line in text.splitlines() if re.match(r"(MISMATCH|BENCH FAIL|BENCH ERROR|ERROR|FATAL|error)", line)]
    if text == "missing" or bad:
        faults.append(f"{run}: {window_log.name} {'is missing' if text == 'missing' else bad[0]}")

    # Activity file: its duration must cover the window to within one core cycle
    saif = folder / f"{run}.saif"
    header = ""
    if saif.is_file():
        with saif.open() as handle:
            header = handle.read(2000)
    duration = re.search(r"\(DURATION\s+(\d+)\)", header)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*ps\)", header)
    if not duration or not scale:
        faults.append(f"{run}: {saif.name} gives no duration in ps")
        covered = 0.0
    else:
        covered = int(duration.group(1)) * int(scale.group(1)) / 1000.0
        if not end - start - period_ns < covered <= end - start:
            faults.append(f"{run}: {saif.name} covers {covered:.3f} ns of the {end - start:.3f} ns window")
    result["covered"] = covered

    # Power and the pins that it took activity for
    power_json = folder / f"power_{run}.json"
    power_text = folder / f"power_{run}.txt"
    if not power_json.is_file() or not power_text.is_file():
        faults.append(f"{run}: {power_json.name} or {power_text.name} is missing")
        return result, faults
    power = json.loads(power_json.read_text())
    counts = dict(line.split() for line in power_text.read_text().splitlines() if line.strip())
    annotated = int(counts.get("pins_annotated", 0))
    total = annotated + int(counts.get("pins_unannotated", 0))
    fraction = annotated / total if total else 0.0
    result.update(power=power, annotated=annotated, pins=total, fraction=fraction,
                  nets=int(counts.get("nets_set", 0)), power_window=float(counts.get("window_ns", 0)))
    if fraction < min_annotated:
        faults.append(f"{run}: activity annotated on {annotated} of {total} pins ({100 * fraction:.2f}%), "
                      f"below {100 * min_annotated:.0f}%")
    if abs(result["power_window"] - covered) > 0.001:
        faults.append(f"{run}: the power tool read a {result['power_window']} ns window, the file covers {covered} ns")
    if power.get("Total", {}).get("total", 0.0) <= 0.0:
        faults.append(f"{run}: no power reported")
    return result, faults


def read_summary(path):
    """Keys of a run's summary, each with its values in order."""
    summary = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) == 2:
                summary.setdefault(words[0], []).append(words[1])
    return summary


def check_delays(summary):
    """Faults of the timed run's delay annotation."""
    keys = ("cells_matched", "cells", "cell_delays", "cell_delays_applied", "delay_file_errors")
    if not all(summary.get(key) for key in keys):
        return ["timed: the run's summary gives no delay annotation"]
    value = {key: int(summary[key][0]) for key in keys}
    faults = []
    if value["cells_matched"] != value["cells"]:
        faults.append(f"timed: delays matched {value['cells_matched']} of {value['cells']} cells")
    if value["cell_delays_applied"] != value["cell_delays"]:
        faults.append(f"timed: {value['cell_delays_applied']} of {value['cell_delays']} cell delays applied")
    if value["delay_file_errors"] != 0:
        faults.append(f"timed: {value['delay_file_errors']} errors in the delay file")
    return faults


def missed_checks(summary, window):
    """Timing checks that the timed window run missed, in the window and in all."""
    if not window:
        return None
    times = [int(value) for value in summary.get("missed_check_ps", [])]
    inside = [time for time in times if window[0] * 1000 <= time <= window[1] * 1000]
    return len(inside), len(times)


def main():
    parser = argparse.ArgumentParser(description="Glitch power of the routed block")
    parser.add_argument("folder", type=Path, help="folder of the runs, activity files and power reports")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--min-annotated", type=float, default=0.99, help="least fraction of pins with read activity")
    parser.add_argument("--signoff", type=Path, help="report.json of a sign-off run of the same layout")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    # Read both runs
    runs = {}
    faults = []
    for run in RUNS:
        print(f"glitch_report: reading the run {TITLES[run]}", flush=True)
        runs[run], run_faults = read_run(args.folder, run, args.period, args.min_annotated)
        faults += run_faults
    faults += check_delays(runs["timed"].get("summary", {}))
    missed = missed_checks(runs["timed"].get("summary", {}), runs["timed"].get("window"))
    if all("window" in runs[run] for run in RUNS):
        lengths = [runs[run]["window"][1] - runs[run]["window"][0] for run in RUNS]
        if abs(lengths[0] - lengths[1]) >= args.period:
            faults.append(f"the sustained windows differ in length ({lengths[0]} and {lengths[1]} ns)")
    if faults:
        for fault in faults:
            print(f"glitch_report: FAIL {fault}")
        sys.exit(1)

    # Power of both runs and their difference, in mW
    zero = runs["zero"]["power"]
    timed = runs["timed"]["power"]
    zero_total = 1e3 * zero["Total"]["total"]
    timed_total = 1e3 * timed["Total"]["total"]
    glitch = timed_total - zero_total
    lines = [
        f"Glitch power of the sustained workload at the {args.corner} corner, core clock {args.period} ns",
        "",
        f"{'run':<16} {'window_ns':>24} {'covered_ns':>12} {'pins_annotated':>16} {'total_mW':>10}",
    ]
    for run in RUNS:
        data = runs[run]
        start, end = data["window"]
        total = 1e3 * data["power"]["Total"]["total"]
        window = f"{start:.0f} to {end:.0f}"
        pins = f"{data['annotated']}/{data['pins']}"
        lines.append(f"{TITLES[run]:<16} {window:>24} {data['covered']:>12.3f} {pins:>16} {total:>10.3f}")
    lines += [
        "",
        f"glitch_power_mW {glitch:.3f}",
        f"glitch_power_percent {100 * glitch / zero_total:.2f}",
        "",
        f"{'group':<14} {'part':<10} {'zero_mW':>10} {'timed_mW':>10} {'glitch_mW':>10}",
    ]
    for group in GROUPS:
        for part in PARTS + ("total",):
            before = 1e3 * zero[group][part]
            after = 1e3 * timed[group][part]
            lines.append(f"{group:<14} {part:<10} {before:>10.3f} {after:>10.3f} {after - before:>10.3f}")
    if args.signoff and args.signoff.is_file():
        figures = json.loads(args.signoff.read_text()).get("figures", {})
        if "power_mw" in figures:
            lines += ["", f"sign-off power_mw {figures['power_mw']:.3f} ({args.signoff})"]
    if missed is not None:
        lines += ["", f"timing checks missed in the timed window {missed[0]}, in the run up to its end {missed[1]}"]
    delays = runs["timed"]["summary"]
    lines += ["", f"delays annotated on {delays['cells_matched'][0]} of {delays['cells'][0]} cells, "
              f"{delays['cell_delays_applied'][0]} of {delays['cell_delays'][0]} cell delays applied, "
              f"{delays['delay_file_errors'][0]} errors in the delay file"]
    args.output.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"glitch_report: PASS, wrote {args.output}")


if __name__ == "__main__":
    main()
