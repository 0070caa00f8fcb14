#!/usr/bin/env python3
# Timing models against sign-off's port timing

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import read_liberty  # noqa: E402

# Both files write times to 1e-5 ns, so each value read is within half of
# that, and an interpolated one too, since its weights add up to one. Four
# values meet in a comparison: the model's, sign-off's, and the two whose
# difference widens the tolerance.
ROUNDING_NS = 4 * 0.5e-5

# An arc that differs from sign-off by 1 ps or more must pass with at least
# 1 ps of its tolerance left, so that no verdict on a wide tolerance hangs on
# a few hundredths of a picosecond
LEAST_SPARE_NS = 1e-3

PASSES = ("signoff", "nominal", "ramp", "ramp_nominal")
KINDS = ("insertion", "setup", "setup against a bound", "hold", "clock to output")
NEEDED_KINDS = ("insertion", "setup", "hold", "clock to output")
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
COMPARED_TYPES = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}
CONSTRAINT_TABLES = {"rise": "rise_constraint", "fall": "fall_constraint"}
DELAY_TABLES = {"rise": "cell_rise", "fall": "cell_fall"}

faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 40:
        print("check_view_timing: FAULT", text)


def fail_now(text):
    print("check_view_timing: FAIL", text)
    sys.exit(1)


# Port timing report of one corner
class Report:
    def __init__(self):
        self.corner = None
        self.slews = {}
        self.loads = {}
        self.clocks = {}
        self.insertion = {}
        self.inputs = {}
        self.outputs = {}


def read_report(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    report = Report()
    unparsed = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            kind = fields[0]
            if len(fields) > 1 and kind in ("clock", "driver", "insertion", "input", "output") and fields[1] not in PASSES:
                raise ValueError(fields[1])
            if kind == "corner" and len(fields) == 2:
                report.corner = fields[1]
            elif kind == "slew" and len(fields) == 4:
                report.slews[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif kind == "load" and len(fields) == 4:
                report.loads[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "clock" and len(fields) == 11 and fields[3:10:2] == ["port", "period", "fall_time", "wire"]:
                report.clocks[fields[1], fields[2]] = {"port": fields[4], "period": float(fields[6]), "wire": float(fields[10])}
            elif kind == "driver" and len(fields) == 6 and fields[3] in ("rise", "fall"):
                float(fields[4]), float(fields[5])
            elif kind == "insertion" and len(fields) == 6 and fields[3] in ("rise", "fall"):
                report.insertion[fields[1], fields[2], fields[3]] = (float(fields[4]), float(fields[5]))
            elif kind == "input" and len(fields) == 6 and fields[3] in CHECK_TYPES and fields[5] == "none":
                report.inputs.setdefault((fields[1], fields[2], fields[3], fields[4]), [])
            elif kind == "input" and len(fields) == 16 and fields[3] in CHECK_TYPES and fields[5] in ("check", "bound", "through"):
                names = ("value", "data", "clock_delay", "library", "uncertainty", "crpr", "wire", "slack")
                record = dict(zip(names, (float(value) for value in fields[7:15])))
                record.update(kind=fields[5], clock=fields[6], endpoint=fields[15])
                report.inputs.setdefault((fields[1], fields[2], fields[3], fields[4]), []).append(record)
            elif kind == "output" and len(fields) == 5 and fields[4] == "none":
                report.outputs.setdefault((fields[1], fields[2], fields[3]), {})
            elif kind == "output" and len(fields) == 9:
                figures = tuple(float(value) for value in fields[5:9])
                report.outputs.setdefault((fields[1], fields[2], fields[3]), {})[fields[4]] = figures
            else:
                raise ValueError(kind)
        except ValueError:
            unparsed.append(number)
    if unparsed:
        fail_now(f"{path.name}: cannot read line {', '.join(str(number) for number in unparsed[:10])}"
                 f"{' and more' if len(unparsed) > 10 else ''}")
    for section, name in ((report.clocks, "clock"), (report.inputs, "input"), (report.outputs, "output")):
        passes = {key[0] for key in section}
        if passes != set(PASSES):
            fail_now(f"{path.name}: {name} figures of the passes {sorted(passes)}, expected {', '.join(PASSES)}")
    return report


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


# Liberty table, evaluated as timers do: linear between index points and
# beyond the ends
class Table:
    def __init__(self, group, templates):
        self.name = group.kind
        template_name = group.arguments[0] if group.arguments else "scalar"
        values = group.all("values")
        rows = [numbers(row) for row in values[0].arguments] if values else []
        if not rows:
            raise ValueError(f"{self.name} has no values")
        self.axes = []
        if template_name != "scalar":
            template = templates.get(template_name)
            if template is None:
                raise ValueError(f"{self.name} names no template {template_name}")
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    continue
                index = group.all(f"index_{number}") or template.all(f"index_{number}")
                if not index:
                    raise ValueError(f"{self.name} has no index_{number}")
                self.axes.append((variable, numbers(index[0].arguments[0])))
        shape = [len(index) for _, index in self.axes]
        if len(self.axes) > 2:
            raise ValueError(f"{self.name} has {len(self.axes)} axes")
        if len(self.axes) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise ValueError(f"{self.name} does not match its {shape[0]} by {shape[1]} index")
        if len(self.axes) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0]):
            raise ValueError(f"{self.name} does not match its index of {shape[0]}")
        if not self.axes and (len(rows) != 1 or len(rows[0]) != 1):
            raise ValueError(f"{self.name} is not a single value")
        self.rows = rows

    # Value at a point, and a bound of the interpolation error there
    def evaluate(self, point):
        for variable, _ in self.axes:
            if variable not in point:
                raise ValueError(f"{self.name} depends on {variable}, which the report does not give")
        if not self.axes:
            return self.rows[0][0], 0.0
        if len(self.axes) == 1:
            variable, index = self.axes[0]
            return along(index, self.rows[0], point[variable])
        (first, index_1), (second, index_2) = self.axes
        across = [along(index_2, row, point[second]) for row in self.rows]
        value, bound = along(index_1, [value for value, _ in across], point[first])
        lower = bracket(index_1, point[first])
        return value, bound + max(error for _, error in across[lower:lower + 2])


def bracket(index, x):
    lower = 0
    while lower < len(index) - 2 and x > index[lower + 1]:
        lower += 1
    return lower


# The error bound takes the slope between two index points as lying within
# the slopes of the neighbouring intervals, and at an end of the index within
# twice its change to the next interval. A curve whose slope stays within a
# range of width W departs from its chord over [x0, x1] by at most
# W (x - x0) (x1 - x) / (x1 - x0).
def along(index, values, x):
    if len(index) == 1:
        return values[0], 0.0
    lower = bracket(index, x)
    x0, x1 = index[lower], index[lower + 1]
    value = values[lower] + (values[lower + 1] - values[lower]) * (x - x0) / (x1 - x0)
    slopes = [(values[number + 1] - values[number]) / (index[number + 1] - index[number]) for number in range(len(index) - 1)]
    neighbours = [slopes[number] for number in (lower - 1, lower + 1) if 0 <= number < len(slopes)]
    if len(neighbours) == 2:
        width = max(neighbours + [slopes[lower]]) - min(neighbours + [slopes[lower]])
    elif neighbours:
        width = 2 * abs(neighbours[0] - slopes[lower])
    else:
        width = 0.0
    return value, width * abs((x - x0) * (x1 - x)) / (x1 - x0)


# Timing model of one corner: arcs by pin, related pin, type and whether they
# hold the early times (the groups with an sdf_cond)
def read_model(path, top):
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.all("lu_table_template")}
    cells = [cell for cell in library.all("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        fail_now(f"{path.name}: no single cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for pin in group.all("pin"):
                pins[pin.arguments[0]] = pin
    arcs = {}
    others = {}
    for name, pin in pins.items():
        for timing in pin.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in COMPARED_TYPES:
                others[kind] = others.get(kind, 0) + 1
                continue
            key = (name, timing.attributes.get("related_pin", "-"), kind, "sdf_cond" in timing.attributes)
            if key in arcs:
                fault(f"{path.name}: {name} has two {kind} arcs from {key[1]}")
            tables = {}
            for group in timing.groups:
                if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    try:
                        tables[group.kind] = Table(group, templates)
                    except ValueError as error:
                        fault(f"{path.name}: {name} {kind}: {error}")
            arcs[key] = tables
    return pins, arcs, others


# Differences of one corner, by kind of arc
class Corner:
    def __init__(self, name):
        self.name = name
        self.compared = {}
        self.ports = {}

    # Arcs by spare, the tolerance less the difference, least first
    def spares(self, kind=None):
        kinds = [kind] if kind else list(self.compared)
        return sorted((tolerance - size, where, difference, tolerance)
                      for name in kinds for size, where, difference, tolerance in self.compared[name])

    def compare(self, kind, where, port, model, expected, bound, terms):
        tolerance = ROUNDING_NS + bound + terms
        difference = model - expected
        self.compared.setdefault(kind, []).append((abs(difference), where, difference, tolerance))
        self.ports.setdefault(kind, set()).add(port)
        if abs(difference) > tolerance:
            fault(f"{self.name}: {where}: model {model:.5f} ns, sign-off {expected:.5f} ns, "
                  f"difference {difference * 1e3:+.2f} ps, tolerance {tolerance * 1e3:.2f} ps")


def model_table(arcs, key, table, where):
    tables = arcs.get(key)
    if tables is None:
        fault(f"{where}: the model has no {key[2]}{' early' if key[3] else ''} arc from {key[1]}")
        return None
    if table not in tables:
        fault(f"{where}: the model's {key[2]} arc from {key[1]} has no {table}")
        return None
    return tables[table]


def evaluate(table, point, where):
    if table is None:
        return None
    try:
        return table.evaluate(point)
    except ValueError as error:
        fault(f"{where}: {error}")
        return None


def check_corner(name, report, pins, arcs):
    corner = Corner(name)
    used = set()
    port_of = {key[1]: clock["port"] for key, clock in report.clocks.items() if key[0] == "signoff"}
    clock_ports = set(port_of.values())

    # Insertion at each clock port, the port's driver taken out. The model's
    # clock tree paths hold no derate, so they meet the nominal pass.
    for (pass_name, clock, edge), (early, late) in sorted(report.insertion.items()):
        if pass_name != "nominal":
            continue
        port = port_of.get(clock)
        ramp = report.insertion.get(("ramp_nominal", clock, edge))
        slew = report.slews.get(port, {}).get(edge)
        if slew is None or ramp is None:
            fault(f"{name}: no slew of clock port {port}, or no insertion of {clock} from an ideal edge")
            continue
        for kind, expected, ideal in (("min_clock_tree_path", early, ramp[0]), ("max_clock_tree_path", late, ramp[1])):
            key = (port, "-", kind, False)
            used.add(key)
            where = f"{port} {kind} {edge}"
            label = f"{name}: {where}"
            found = evaluate(model_table(arcs, key, DELAY_TABLES[edge], label), {"input_net_transition": slew}, label)
            if found:
                corner.compare("insertion", where, port, found[0], expected, found[1], abs(ideal - expected))

    # From an ideal edge the timer gives a long port net a late delay and an
    # early one that differ even without derates, and the model takes one of
    # them. Read the spread from the worst setup and hold paths of each edge.
    spreads = {}
    for (pass_name, port, check, edge), records in report.inputs.items():
        if pass_name != "ramp_nominal" or check != "setup":
            continue
        late = [record["wire"] for record in records if record["kind"] == "check"]
        early = [record["wire"] for record in report.inputs.get((pass_name, port, "hold", edge), []) if record["kind"] == "check"]
        if late and early:
            spreads[port, edge] = abs(max(late) - min(early))

    # Setup and hold of each input against its clock, without uncertainty.
    # The model's checks carry sign-off's derates, so they meet the sign-off
    # pass.
    for (pass_name, port, check, edge), records in sorted(report.inputs.items()):
        if pass_name != "signoff" or port in clock_ports:
            continue
        slew = report.slews.get(port, {}).get(edge)
        if slew is None:
            fault(f"{name}: no slew of input {port}")
            continue
        ramps = {(record["kind"], record["clock"]): record for record in report.inputs.get(("ramp", port, check, edge), [])}
        for record in records:
            where = f"{port} {check} {edge}"
            ramp = ramps.get((record["kind"], record["clock"]))
            if record["kind"] == "through":
                fault(f"{name}: {where}: sign-off times a path through the block to an output, which this check does not compare")
                continue
            if ramp is None:
                fault(f"{name}: {where}: no {record['kind']} figure from an ideal edge")
                continue
            if abs(record["crpr"]) > ROUNDING_NS:
                fault(f"{name}: {where}: sign-off credits {record['crpr'] * 1e3:.2f} ps of clock reconvergence, which the model leaves out")
            if record["kind"] == "bound":
                related = [key for key in arcs if key[0] == port and key[2] == CHECK_TYPES[check]]
                if len(related) != 1:
                    fault(f"{name}: {where}: sign-off bounds the path by a delay, and the model has {len(related)} {CHECK_TYPES[check]} arcs")
                    continue
                key = related[0]
                kind = f"{check} against a bound"
            else:
                key = (port, port_of.get(record["clock"], "-"), CHECK_TYPES[check], False)
                kind = check
            used.add(key)
            clock_slew = report.slews.get(key[1], {}).get("rise")
            if clock_slew is None:
                fault(f"{name}: {where}: no slew of clock port {key[1]}")
                continue
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}
            found = evaluate(model_table(arcs, key, CONSTRAINT_TABLES[edge], f"{name}: {where}"), point, f"{name}: {where}")
            if found:
                terms = abs(ramp["value"] - record["value"]) + spreads.get((port, edge), 0.0)
                corner.compare(kind, where, port, found[0], record["value"], found[1], terms)

    # Clock to output of each output, late and early, against the nominal
    # pass as the model writes no derate into its delays
    for (pass_name, port, edge), launches in sorted(report.outputs.items()):
        if pass_name != "nominal":
            continue
        if port not in report.loads or port not in pins:
            fault(f"{name}: no load of output {port}, or no pin {port} in the model")
            continue
        pin_cap, wire_cap = report.loads[port]
        model_cap = float(pins[port].attributes.get("rise_capacitance", "nan"))
        # Both files give the load to 1e-6 pF, each rounded on its own
        if not abs(model_cap - wire_cap) <= 1e-6 + 1e-9:
            fault(f"{name}: {port} carries {model_cap} pF in the model, and its net {wire_cap} pF at sign-off")
        ramps = report.outputs.get(("ramp_nominal", port, edge), {})
        for clock, (late, late_wire, early, early_wire) in sorted(launches.items()):
            if clock not in ramps or clock not in port_of:
                fault(f"{name}: {port} {edge}: no clock to output from an ideal edge of {clock}")
                continue
            clock_port = port_of[clock]
            clock_slew = report.slews.get(clock_port, {}).get("rise")
            if clock_slew is None:
                fault(f"{name}: no slew of clock port {clock_port}")
                continue
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": pin_cap + wire_cap}
            for early_arc, expected, wire, ideal in ((False, late, late_wire, ramps[clock][0]), (True, early, early_wire, ramps[clock][2])):
                key = (port, clock_port, "rising_edge", early_arc)
                used.add(key)
                where = f"{port} clock to output {edge} {'early' if early_arc else 'late'}"
                found = evaluate(model_table(arcs, key, DELAY_TABLES[edge], f"{name}: {where}"), point, f"{name}: {where}")
                if found:
                    # The model lumps the outside load at the block's last
                    # driver, where sign-off sees it behind the wire to the
                    # port, so that wire's delay bounds the difference
                    corner.compare("clock to output", where, port, found[0], expected, found[1], abs(ideal - expected) + wire)

    # Arcs that sign-off does not time, and kinds left without any figure
    for key in sorted(set(arcs) - used):
        fault(f"{name}: the model has a {key[2]}{' early' if key[3] else ''} arc of {key[0]} from {key[1]}, "
              f"which sign-off does not time")
    for kind in NEEDED_KINDS:
        if kind not in corner.compared:
            fault(f"{name}: no {kind} arc compared")
    return corner


# Table of the largest difference and the least spare of each kind of arc at
# each corner
def write_table(path, corners):
    rows = [("Corner", "Arcs", "Ports", "Compared", "Largest difference (ps)", "Where", "Tolerance there (ps)",
             "Least spare (ps)", "Where")]
    for corner in corners:
        for kind in KINDS:
            if kind not in corner.compared:
                continue
            compared = corner.compared[kind]
            largest = max(compared)
            least = corner.spares(kind)[0]
            rows.append((corner.name, kind, str(len(corner.ports[kind])), str(len(compared)),
                         f"{largest[2] * 1e3:+.2f}", f"``{largest[1]}``", f"{largest[3] * 1e3:.2f}",
                         f"{least[0] * 1e3:.2f}", f"``{least[1]}``"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--short-list", help="file for every arc that the 1 ps spare rule would fail")
    parser.add_argument("--least-spare", action="store_true",
                        help="fail where an arc that differs from sign-off by 1 ps or more has less than 1 ps to spare")
    parser.add_argument("views")
    options = parser.parse_args()
    views = Path(options.views)

    print("check_view_timing: each arc's tolerance is 0.02 ps of rounding and the interpolation bound of its table, and")
    print("check_view_timing:   insertion: the difference between the clock port driven and an ideal edge")
    print("check_view_timing:   setup and hold: that difference at both ports, and the spread of the data port net's delay")
    print("check_view_timing:     from an ideal edge")
    print("check_view_timing:   clock to output: the clock port's difference, and the wire from the last driver to the port")
    corners = []
    for name in options.corners:
        print(f"check_view_timing: {name}: reading {options.top}_{name}.lib and port_timing_{name}.txt")
        report = read_report(views / f"port_timing_{name}.txt")
        if report.corner != name:
            fail_now(f"port_timing_{name}.txt is of corner {report.corner}")
        pins, arcs, others = read_model(views / f"{options.top}_{name}.lib", options.top)
        corner = check_corner(name, report, pins, arcs)
        corners.append(corner)
        if others:
            print(f"check_view_timing: {name}: not compared: " + ", ".join(f"{count} {kind}" for kind, count in sorted(others.items())))
        for kind in KINDS:
            if kind in corner.compared:
                largest = max(corner.compared[kind])
                least = corner.spares(kind)[0]
                print(f"check_view_timing: {name}: {kind}: {len(corner.ports[kind])} ports, {len(corner.compared[kind])} arcs, "
                      f"largest difference {largest[2] * 1e3:+.2f} ps at {largest[1]}, tolerance there {largest[3] * 1e3:.2f} ps, "
                      f"least spare {least[0] * 1e3:.2f} ps at {least[1]}")
        ports = set().union(*corner.ports.values()) if corner.ports else set()
        print(f"check_view_timing: {name}: {len(ports)} ports compared")
        spares = corner.spares()
        if spares:
            least = spares[0]
            wide = [entry for entry in spares if abs(entry[2]) >= LEAST_SPARE_NS]
            print(f"check_view_timing: {name}: least spare {least[0] * 1e3:.2f} ps at {least[1]} (difference "
                  f"{least[2] * 1e3:+.2f} ps, tolerance {least[3] * 1e3:.2f} ps); "
                  f"{len(wide)} of {len(spares)} arcs differ from sign-off by {LEAST_SPARE_NS * 1e3:g} ps or more")
            if wide:
                print(f"check_view_timing: {name}: least spare of those {wide[0][0] * 1e3:.2f} ps at {wide[0][1]} "
                      f"(difference {wide[0][2] * 1e3:+.2f} ps, tolerance {wide[0][3] * 1e3:.2f} ps)")
        for check in CHECK_TYPES:
            margins = [record["uncertainty"] for (pass_name, _, kind, _), records in report.inputs.items()
                       if pass_name == "signoff" and kind == check for record in records if record["kind"] == "check"]
            if margins:
                print(f"check_view_timing: {name}: sign-off adds {max(margins):.3f} ns of {check} uncertainty, "
                      f"which the model leaves to the chip's constraints")

    write_table(Path(options.table), corners)
    print(f"check_view_timing: wrote {options.table}")
    if faults:
        fail_now(f"{len(faults)} differences between the timing models and sign-off")
    short = [(spare, corner.name, where, difference, tolerance) for corner in corners
             for spare, where, difference, tolerance in corner.spares()
             if abs(difference) >= LEAST_SPARE_NS and spare < LEAST_SPARE_NS]
    label = "SHORT" if options.least_spare else "note: short"
    if options.short_list:
        with open(options.short_list, "w") as handle:
            handle.write(f"# Generated by scripts/check_view_timing.py --short-list from {views}. Do not edit.\n"
                         "# corner, arc, difference from sign-off (ps), tolerance (ps), spare (ps)\n")
            for spare, name, where, difference, tolerance in sorted(short, key=lambda entry: (entry[1], entry[2])):
                handle.write(f"{name} {where.replace(' ', '_')} {difference * 1e3:+.2f} {tolerance * 1e3:.2f} "
                             f"{spare * 1e3:.2f}\n")
        print(f"check_view_timing: {len(short)} short arcs written to {options.short_list}")
    for spare, name, where, difference, tolerance in sorted(short)[:40]:
        print(f"check_view_timing: {label} {name}: {where}: difference {difference * 1e3:+.2f} ps, "
              f"tolerance {tolerance * 1e3:.2f} ps, spare {spare * 1e3:.2f} ps")
    if short and options.least_spare:
        spare, name, where = min(entry[:3] for entry in short)
        fail_now(f"{len(short)} arcs differ from sign-off by {LEAST_SPARE_NS * 1e3:g} ps or more and pass with less "
                 f"than {LEAST_SPARE_NS * 1e3:g} ps of their tolerance to spare, least {spare * 1e3:.2f} ps at {name}: {where}")
    if short:
        print(f"check_view_timing: note: {len(short)} arcs differ from sign-off by {LEAST_SPARE_NS * 1e3:g} ps or more "
              f"and pass with less than {LEAST_SPARE_NS * 1e3:g} ps of their tolerance to spare; "
              f"this level does not require it")
        print(f"check_view_timing: PASS {views}")
    else:
        print(f"check_view_timing: PASS {views}, every arc within {LEAST_SPARE_NS * 1e3:g} ps of sign-off "
              f"or {LEAST_SPARE_NS * 1e3:g} ps inside its tolerance")


if __name__ == "__main__":
    main()
