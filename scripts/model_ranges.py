#!/usr/bin/env python3
# Figure ranges of the timing models

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_view_timing import Table  # noqa: E402
from check_views import read_liberty  # noqa: E402

CORNERS = (("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
INTERFACE_LOAD_PF = 0.010

# Each figure is read at the sharpest clock and data edges, the first point of
# every transition index, over rising and falling edges. Insertion runs from
# the least early clock tree path to the largest late one. Clock to output
# covers the early and the late arcs. Its load is the interface load plus the
# output pin's own capacitance, which holds the block's wire to the port, as
# a timer adds the two.
FIGURES = (
    ("``core_clk`` insertion delay", "insertion", ("core_clk",)),
    ("``reg_clk`` insertion delay", "insertion", ("reg_clk",)),
    ("``chan_*`` clock to output", "output", ("chan_",)),
    ("``pass_out_*`` clock to output", "output", ("pass_out_",)),
    ("``reg_ack``, ``reg_rdata`` clock to output", "output", ("reg_ack", "reg_rdata[")),
    ("``pass_in_*`` hold", "hold", ("pass_in_",)),
    ("``ddc_*`` hold", "hold", ("ddc_",)),
    ("``core_clk`` minimum period", "period", ("core_clk",)),
)

ARC_TYPES = {
    "insertion": ("min_clock_tree_path", "max_clock_tree_path"),
    "output": ("rising_edge",),
    "hold": ("hold_rising",),
    "period": ("minimum_period",),
}
TABLES = {
    "insertion": ("cell_rise", "cell_fall"),
    "output": ("cell_rise", "cell_fall"),
    "hold": ("rise_constraint", "fall_constraint"),
    "period": ("rise_constraint", "fall_constraint"),
}

PIN_CAPACITANCE = {"cell_rise": "rise_capacitance", "cell_fall": "fall_capacitance"}


def fail(text):
    print(f"model_ranges: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def progress(text):
    print(f"model_ranges: {text}", file=sys.stderr)


def read_pins(path, top):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.all("lu_table_template")}
    cells = [cell for cell in library.all("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        fail(f"{path.name} holds no single cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.all("pin"):
                pins[pin.arguments[0]] = pin
    return pins, templates


def matches(name, patterns):
    return any(name == pattern or (pattern.endswith(("_", "[")) and name.startswith(pattern)) for pattern in patterns)


# Value of a table at the first point of each transition index and at the
# given load
def read_point(table, load, where):
    point = {}
    for variable, index in table.axes:
        if variable == "total_output_net_capacitance":
            if load is None or not index[0] <= load <= index[-1]:
                fail(f"{where}: load index {index[0]} to {index[-1]} pF does not hold {load} pF")
            point[variable] = load
        elif variable.endswith("_transition"):
            point[variable] = min(index)
        else:
            fail(f"{where}: unexpected table variable {variable}")
    return table.evaluate(point)[0]


# Values of one figure at one corner, by arc type
def read_figure(pins, templates, kind, patterns, corner):
    selected = sorted(name for name in pins if matches(name, patterns))
    if not selected:
        fail(f"{corner}: no pin matches {', '.join(patterns)}")
    values = {arc_type: [] for arc_type in ARC_TYPES[kind]}
    for name in selected:
        for arc_type in ARC_TYPES[kind]:
            arcs = [timing for timing in pins[name].all("timing") if timing.attributes.get("timing_type") == arc_type]
            if not arcs:
                fail(f"{corner}: {name} has no {arc_type} arc")
            for timing in arcs:
                for table_kind in TABLES[kind]:
                    where = f"{corner}: {name} {arc_type} {table_kind}"
                    load = None
                    if kind == "output":
                        own = pins[name].attributes.get(PIN_CAPACITANCE[table_kind])
                        if own is None:
                            fail(f"{where}: the pin has no {PIN_CAPACITANCE[table_kind]}")
                        load = float(own) + INTERFACE_LOAD_PF
                    groups = timing.all(table_kind)
                    if len(groups) != 1:
                        fail(f"{where}: {len(groups)} tables")
                    try:
                        table = Table(groups[0], templates)
                    except ValueError as error:
                        fail(f"{where}: {error}")
                    values[arc_type].append(read_point(table, load, where))
    if kind == "insertion":
        low, high = min(values["min_clock_tree_path"]), max(values["max_clock_tree_path"])
    else:
        every = [value for arc_values in values.values() for value in arc_values]
        low, high = min(every), max(every)
    progress(f"{corner}: {', '.join(patterns)}: {len(selected)} pins, "
             f"{sum(len(arc_values) for arc_values in values.values())} values, {low:.5f} to {high:.5f} ns")
    return low, high


def span(low, high):
    low_text, high_text = f"{low:.2f}", f"{high:.2f}"
    return low_text if low_text == high_text else f"{low_text} to {high_text}"


def write_table(rows):
    header = ("Figure (ns)",) + tuple(role for role, _ in CORNERS)
    widths = [max(44, max(len(row[0]) for row in rows))] + [14] * len(CORNERS)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Figure ranges of the timing models, as a reStructuredText table")
    parser.add_argument("--top", default="pfb")
    parser.add_argument("--output", type=Path, help="write the table here as well as to standard output")
    parser.add_argument("views", type=Path, nargs="?", default=Path("views"), help="folder of the Liberty models")
    options = parser.parse_args()

    # Read each corner's model
    models = {}
    for role, corner in CORNERS:
        path = options.views / f"{options.top}_{corner}.lib"
        progress(f"{role}: reading {path}")
        models[role] = read_pins(path, options.top)

    # Read each figure at each corner
    rows = []
    for label, kind, patterns in FIGURES:
        cells = [label]
        for role, _ in CORNERS:
            pins, templates = models[role]
            cells.append(span(*read_figure(pins, templates, kind, patterns, role)))
        rows.append(cells)

    table = write_table(rows)
    if options.output:
        options.output.write_text(table)
        progress(f"wrote {options.output}")
    sys.stdout.write(table)


if __name__ == "__main__":
    main()
