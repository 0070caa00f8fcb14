#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import json
import re
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

REFERENCE_REGISTER = "sg13g2_sdfrbpq_1"
REFERENCE_SLEW_NS = 0.1
RARE_FRACTION = 0.02
FEEDBACK_DEPTH = 2
TOLERANCE_MW = 0.001
TOP_COUNT = 20

# Data-flow order of the block's units; any other unit follows by name
UNIT_ORDER = ["u_input", "u_history", "u_coef", "u_mac", "u_fft", "u_fft.u_stage1", "u_fft.u_stage2",
              "u_fft.u_twiddle1", "u_fft.u_stage3", "u_fft.u_stage4", "u_fft.u_twiddle2", "u_fft.u_stage5",
              "u_fft.u_stage6", "u_output", "u_pass", "u_regs", "u_regport", "synchronizers"]
SPECIAL_ROWS = ["clock tree", "scan-enable tree", "reset tree", "port buffers", "repair buffers",
                "hold buffers", "tie and antenna cells", "fill cells", "unattributed"]
HOLD_PREFIXES = ("hold",)
PORT_PREFIXES = ("input", "output")
# Gates that a functional ECO's netlist patch adds are logic, not repair
LOGIC_PREFIXES = ("eco",)
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")

started = time.monotonic()


def progress(text):
    print(f"power_breakdown: [{time.monotonic() - started:6.1f} s] {text}", file=sys.stderr, flush=True)


def fail(text):
    sys.exit(f"power_breakdown: FAIL {text}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def milliwatts(watts):
    return watts * 1e3


# Sign-off outputs

def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: unexpected header {lines[0] if lines else '(empty file)'!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}:{error.lineno}: {error.msg}")
    figures = report.get("figures", {})
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + \
        [f"{group}_power_mw" for group in GROUPS]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        fail(f"the power check of {path} did not pass (status {power.get('status')!r})")
    return report


def read_tool_log(path, patterns):
    # Keep the lines that a pattern names and the tool's warnings; any other line is a fault
    found = defaultdict(list)
    warnings = []
    finished = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line == "SCRIPT FINISHED":
            finished = True
            continue
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[key].append(match.groups())
                break
        else:
            if re.match(r"\[?(WARNING|Warning)", line):
                warnings.append(line)
            else:
                fail(f"{path}:{number}: cannot parse {line!r}")
    if not finished:
        fail(f"{path} has no SCRIPT FINISHED line, so the run did not end")
    return found, warnings


def read_library_list(path):
    match = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not match:
        fail(f"{path} has no 'set ::so::libs' line")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        fail(f"{path} names no Liberty file")
    return libraries


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    setter = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(lines, 1):
        match = setter.fullmatch(line)
        if not match:
            # The file ends with the loop that applies the table
            if line.startswith("foreach ") and all(not setter.fullmatch(rest) for rest in lines[number:]):
                break
            fail(f"{path}:{number}: cannot parse {line!r}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path}:{number}: cannot parse {line!r}")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Liberty

class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'(\s+)|("(?:[^"\\]|\\.)*")|((?:[^\s(){}:;,"\[\]]|\[[^\]]*\])+)|([(){}:;,])|(.)', re.S)


def parse_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(5):
            fail(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot parse {match.group(5)!r}")
        value = match.group(2) or match.group(3) or match.group(4)
        tokens.append((value[1:-1] if match.group(2) else value, match.start(), bool(match.group(2))))

    def where(index):
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][1]) + 1}"

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index][0]
        if word == "}" and not tokens[index][2]:
            if len(stack) == 1:
                fail(f"{where(index)}: unmatched closing brace")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1][0] if index + 1 < len(tokens) else None
        if following == ":":
            if index + 2 >= len(tokens):
                fail(f"{where(index)}: attribute {word} has no value")
            stack[-1].attributes[word] = tokens[index + 2][0]
            index += 3
        elif following == "(":
            close = index + 2
            args = []
            while close < len(tokens) and not (tokens[close][0] == ")" and not tokens[close][2]):
                if tokens[close][0] != "," or tokens[close][2]:
                    args.append(tokens[close][0])
                close += 1
            if close >= len(tokens):
                fail(f"{where(index)}: unclosed parenthesis after {word}")
            index = close + 1
            if index < len(tokens) and tokens[index][0] == "{" and not tokens[index][2]:
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(word, args)
        else:
            fail(f"{where(index)}: cannot parse near {word!r}")
        if index < len(tokens) and tokens[index][0] == ";" and not tokens[index][2]:
            index += 1
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


def bus_bits(library, bus):
    type_name = bus.attributes.get("bus_type")
    for kind in library.all("type"):
        if kind.args and kind.args[0] == type_name:
            first, last = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
            step = -1 if first > last else 1
            return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]
    fail(f"bus {bus.args[0]} has the unknown type {type_name}")


class Cell:
    def __init__(self, name, is_macro):
        self.name = name
        self.is_macro = is_macro
        self.pins = {}  # name: attributes
        self.buses = {}  # name: bit names from the left index
        self.sequential = None  # ff or latch group
        self.is_clock_gate = False

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.get("direction") == "input"]


def read_cells(paths):
    cells = {}
    for index, path in enumerate(paths):
        progress(f"reading Liberty {path}")
        library = parse_liberty(path)
        for group in library.all("cell"):
            # The power check lists the cell library first and the SRAMs after it
            cell = Cell(group.args[0], is_macro=index > 0 or bool(group.all("memory")))
            cell.is_clock_gate = "clock_gating_integrated_cell" in group.attributes
            sequential = group.all("ff") + group.all("latch")
            cell.sequential = sequential[0] if sequential and not cell.is_clock_gate else None
            for pin in group.all("pin"):
                for name in pin.args:
                    cell.pins[name] = pin.attributes | {"group": pin}
            for bus in group.all("bus"):
                bits = bus_bits(library, bus)
                cell.buses[bus.args[0]] = bits
                inner = {}
                for pin in bus.all("pin"):
                    inner.update(pin.attributes)
                for bit in bits:
                    cell.pins[bit] = bus.attributes | inner
            cells.setdefault(cell.name, cell)
    return cells


def pin_capacitance(cell, pin):
    try:
        return float(cell.pins[pin].get("capacitance", 0.0))
    except ValueError:
        fail(f"the capacitance of {cell.name}/{pin} is not a number")


def is_buffer(cell):
    inputs, outputs = cell.inputs(), cell.outputs()
    if cell.sequential or cell.is_clock_gate or cell.is_macro or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = cell.pins[outputs[0]].get("function", "").replace(" ", "")
    pin = inputs[0]
    return function.strip("()") == pin or function in (f"!{pin}", f"!({pin})", f"({pin})'", f"{pin}'", f"(!{pin})")


def is_tie(cell):
    return not cell.inputs() and any(cell.pins[pin].get("function") in ("0", "1") for pin in cell.outputs())


def pin_role(cell, pin):
    # Kind of load that a pin is, for buffer trees and repair buffers
    if cell.is_macro:
        return "clock" if cell.pins[pin].get("clock") == "true" else "SRAM input"
    if cell.is_clock_gate:
        attributes = cell.pins[pin]
        if attributes.get("clock_gate_test_pin") == "true":
            return "scan enable"
        if attributes.get("clock_gate_enable_pin") == "true":
            return "clock gate enable"
        return "clock"
    if cell.sequential:
        attributes = cell.pins[pin]
        if attributes.get("clock") == "true":
            return "clock"
        kind = attributes.get("nextstate_type")
        if kind == "scan_enable":
            return "scan enable"
        if kind == "scan_in":
            return "register SCD"
        controls = " ".join(cell.sequential.attributes.get(key, "") for key in ("clear", "preset"))
        if re.search(rf"\b{re.escape(pin)}\b", controls):
            return "reset"
        return "register D"
    return "logic gate"


# Liberty energies of the reference register

def table_value(table, slew, load=None):
    def numbers(values):
        return [float(value) for value in " ".join(values).replace(",", " ").split()]

    values = numbers(table.attributes.get("values", []))
    if "index_1" not in table.attributes:
        return values[0]
    first = numbers(table.attributes["index_1"])
    second = numbers(table.attributes.get("index_2", [])) if "index_2" in table.attributes else None

    def locate(axis, point):
        point = min(max(point, axis[0]), axis[-1])
        for position in range(len(axis) - 1):
            if point <= axis[position + 1]:
                span = axis[position + 1] - axis[position]
                return position, (point - axis[position]) / span if span else 0.0
        return len(axis) - 1, 0.0

    row, row_weight = locate(first, slew)
    if second is None:
        upper = values[min(row + 1, len(values) - 1)]
        return values[row] + row_weight * (upper - values[row])
    column, column_weight = locate(second, load)
    width = len(second)

    def at(i, j):
        return values[min(i, len(first) - 1) * width + min(j, width - 1)]

    low = at(row, column) + column_weight * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + column_weight * (at(row + 1, column + 1) - at(row + 1, column))
    return low + row_weight * (high - low)


def parse_condition(text):
    # Liberty boolean expression as nested tuples: ("pin", name), ("not", x), ("and"|"or"|"xor", x, y), ("const", p)
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() else fail(f"cannot parse the condition {text!r}")
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                fail(f"cannot parse the condition {text!r}")
        elif token in ("0", "1"):
            node = ("const", float(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"cannot parse the condition {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() and (peek() in "!(" or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        fail(f"cannot parse the condition {text!r}")
    return tree


def probability(node, duties):
    # Chance that a condition holds, taking its pins as independent
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "pin":
        return duties.get(node[1], 0.0)
    if kind == "not":
        return 1.0 - probability(node[1], duties)
    left, right = probability(node[1], duties), probability(node[2], duties)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


class PinEnergy:
    # Internal power groups of one pin, summed as the timer does: every group of an input pin
    # counts with the chance of its condition (1 without one), and an output's groups share out
    # its transitions by the activity of their related pins
    def __init__(self, attributes):
        self.is_output = attributes.get("direction") == "output"
        self.groups = []
        for group in attributes["group"].all("internal_power"):
            related = group.attributes.get("related_pin")
            if self.is_output != bool(related):
                continue
            when = group.attributes.get("when")
            tables = [group.all(kind)[0] for kind in ("rise_power", "fall_power") if group.all(kind)]
            self.groups.append((parse_condition(when) if when else None, related, tables))

    def joules(self, rates, duties, load_pf):
        energies = []
        for when, related, tables in self.groups:
            value = sum(table_value(table, REFERENCE_SLEW_NS, load_pf) for table in tables) / max(len(tables), 1)
            energies.append((value * 1e-12, when, related))
        if not self.is_output:
            return sum(value * (probability(when, duties) if when else 1.0) for value, when, _ in energies)
        weights = [rates.get(related, 0.0) * (probability(when, duties) if when else 0.5) for _, when, related in energies]
        if not sum(weights):
            return 0.0
        return sum(weight * value for weight, (value, _, _) in zip(weights, energies)) / sum(weights)


# Netlist

VERILOG_TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                           r"|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|([()\[\]{},;.:=])|(.)", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}  # bit name: direction
        self.instances = {}  # name: cell name
        self.connections = {}  # name: [(pin, net)]
        self.driver = {}  # net: (instance or None, pin or port)
        self.loads = defaultdict(list)  # net: [(instance or None, pin or port)]


def parse_netlist(path, cells):
    text = read_text(path)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1):
            continue
        if match.group(7):
            fail(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: cannot parse {match.group(7)!r}")
        kind = next(number for number in range(2, 7) if match.group(number))
        value = match.group(kind)
        tokens.append((value[1:] if kind == 2 else value, kind, match.start()))

    def where(index):
        return f"{path}:{text.count(chr(10), 0, tokens[min(index, len(tokens) - 1)][2]) + 1}"

    netlist = Netlist()
    ranges = {}
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != value or tokens[position][1] != 6:
            fail(f"{where(position)}: expected {value!r}")
        position += 1

    def name():
        nonlocal position
        if position >= len(tokens) or tokens[position][1] not in (2, 4):
            fail(f"{where(position)}: expected a name")
        position += 1
        return tokens[position - 1][0]

    def number():
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != 5:
            fail(f"{where(position)}: expected a number")
        position += 1
        return int(tokens[position - 1][0])

    def at(value):
        return position < len(tokens) and tokens[position][0] == value and tokens[position][1] == 6

    def bits(base):
        if base not in ranges:
            return [base]
        first, last = ranges[base]
        step = -1 if first > last else 1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]

    def expression():
        nonlocal position
        if at("{"):
            position += 1
            parts = []
            while True:
                parts += expression()
                if at("}"):
                    position += 1
                    return parts
                expect(",")
        if position < len(tokens) and tokens[position][1] == 3:
            # Constants drive nothing that the breakdown follows
            size = int(tokens[position][0].split("'")[0])
            position += 1
            return [None] * size
        base = name()
        if at("["):
            position += 1
            bit = number()
            if at(":"):
                fail(f"{where(position)}: part selects are not read")
            expect("]")
            return [f"{base}[{bit}]"]
        return bits(base)

    # Header
    if not tokens or tokens[0][0] != "module":
        fail(f"{path}: does not begin with a module")
    position = 1
    module = name()
    expect("(")
    while not at(")"):
        name()
        if at(","):
            position += 1
    expect(")")
    expect(";")

    # Declarations and instances
    while True:
        if position >= len(tokens):
            fail(f"{path}: module {module} has no endmodule")
        start = position
        word = name()
        if word == "endmodule":
            break
        if word == "module":
            fail(f"{where(start)}: a second module; the netlist must be flat")
        if word in ("input", "output", "inout", "wire"):
            declared = None
            if at("["):
                position += 1
                first = number()
                expect(":")
                declared = (first, number())
                expect("]")
            while True:
                base = name()
                if declared:
                    ranges[base] = declared
                if word != "wire":
                    for bit in bits(base):
                        netlist.ports[bit] = word
                if at(";"):
                    position += 1
                    break
                expect(",")
            continue
        if word == "assign":
            fail(f"{where(start)}: assign statements are not read")
        cell_name = word
        if cell_name not in cells:
            fail(f"{where(start)}: no Liberty cell {cell_name}")
        cell = cells[cell_name]
        instance = name()
        expect("(")
        connections = []
        while not at(")"):
            expect(".")
            pin = name()
            expect("(")
            nets = expression() if not at(")") else []
            expect(")")
            targets = cell.buses.get(pin, [pin])
            if nets and len(nets) != len(targets):
                fail(f"{where(start)}: {instance}.{pin} takes {len(targets)} bits, given {len(nets)}")
            for target, net in zip(targets, nets):
                if target not in cell.pins:
                    fail(f"{where(start)}: {cell_name} has no pin {target}")
                if net is not None:
                    connections.append((target, net))
            if at(","):
                position += 1
        expect(")")
        expect(";")
        if instance in netlist.instances:
            fail(f"{where(start)}: instance {instance} declared twice")
        netlist.instances[instance] = cell_name
        netlist.connections[instance] = connections
    if position != len(tokens):
        fail(f"{where(position)}: text after endmodule")

    # Drivers and loads
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    for instance, connections in netlist.connections.items():
        cell = cells[netlist.instances[instance]]
        for pin, net in connections:
            if cell.pins[pin].get("direction") == "output":
                if net in netlist.driver:
                    fail(f"net {net} has two drivers, {netlist.driver[net]} and {instance}.{pin}")
                netlist.driver[net] = (instance, pin)
            else:
                netlist.loads[net].append((instance, pin))
    return netlist


# Parasitics

def read_spef(path):
    capacitance = {}
    names = {}
    scale = None
    section = "header"
    with open_or_fail(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                match = re.fullmatch(r"\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF|NF)", line, re.I)
                if not match:
                    fail(f"{path}:{number}: cannot parse {line!r}")
                scale = float(match.group(1)) * {"PF": 1e3, "FF": 1.0, "NF": 1e6}[match.group(2).upper()]
            elif line == "*NAME_MAP":
                section = "names"
            elif line == "*PORTS":
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "net"
                fields = line.split()
                if len(fields) != 3 or scale is None or not re.fullmatch(r"[\d.eE+-]+", fields[2]):
                    fail(f"{path}:{number}: cannot parse {line!r}")
                net = names.get(fields[1], fields[1])
                capacitance[re.sub(r"\\(.)", r"\1", net)] = float(fields[2]) * scale
            elif section == "names":
                fields = line.split(None, 1)
                if len(fields) != 2 or not fields[0].startswith("*"):
                    if line.startswith("*"):
                        section = "header"
                        continue
                    fail(f"{path}:{number}: cannot parse {line!r}")
                names[fields[0]] = fields[1]
            elif section == "ports":
                if not re.fullmatch(r"\S+ [IOB]( .*)?", line):
                    fail(f"{path}:{number}: cannot parse {line!r}")
            elif section == "header":
                if not line.startswith("*"):
                    fail(f"{path}:{number}: cannot parse {line!r}")
            elif section == "net":
                if not (line.startswith("*") or re.match(r"\d+ ", line)):
                    fail(f"{path}:{number}: cannot parse {line!r}")
    if scale is None or not capacitance:
        fail(f"{path} has no *C_UNIT line or no net")
    return capacitance


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Tables

def table(headers, rows):
    rows = [[str(value) for value in row] for row in rows]
    widths = [max(len(str(headers[column])), *(len(row[column]) for row in rows)) if rows else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line([str(header) for header in headers]), rule] + [line(row) for row in rows] + [rule]) + "\n"


def mw(value, digits=3):
    return f"{round(milliwatts(value), digits) + 0.0:.{digits}f}"


def heading(text, mark="-"):
    return f"{text}\n{mark * len(text)}\n"


def unit_of_name(name):
    scopes = name.split(".")[:-1]
    if not scopes:
        return None
    if any(scope.endswith("_sync") for scope in scopes) or re.fullmatch(r"u_\w+_reset", scopes[0]):
        return "synchronizers"
    if scopes[0] == "u_fft" and len(scopes) > 1 and re.fullmatch(r"u_(stage|twiddle)\d+", scopes[1]):
        return f"u_fft.{scopes[1]}"
    return scopes[0]


def prefix_of(name):
    # Name of a tool-inserted cell without its count (rebuffer123, clkbuf_leaf_4_core_clk)
    prefix = re.split(r"_?\d", name, maxsplit=1)[0].rstrip("_")
    return "clock_root" if prefix.startswith("clock_root_") else prefix


def register_base(name):
    # RTL register of a flop, without bit and word indices
    return re.sub(r"\[\d+\]", "[*]", name.split("$")[0])


def ordered_units(units):
    known = [unit for unit in UNIT_ORDER if unit in units]
    return known + sorted(set(units) - set(UNIT_ORDER) - set(SPECIAL_ROWS)) + [unit for unit in SPECIAL_ROWS if unit in units]


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off layout by group, unit, clock level and register class")
    parser.add_argument("signoff", help="the sign-off output folder of the block (holding report.json and power/)")
    parser.add_argument("netlist", help="the final netlist")
    parser.add_argument("spef", help="the extracted parasitics of the power corner")
    parser.add_argument("-o", "--output", help="the reStructuredText file to write (default: standard output)")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff)

    # Read the power check's own results
    progress(f"reading the power check in {folder}")
    report = read_report(folder / "report.json")
    figures = report["figures"]
    power = read_instances(folder / "power" / "instances.tsv")
    power_log, power_warnings = read_tool_log(folder / "power" / "power.log", {"pins": r"PINS (\d+)", "missing": r"NO LIBERTY (\S+)"})
    if power_log["missing"]:
        fail(f"the power check found no Liberty for {', '.join(sorted({row[0] for row in power_log['missing']}))}")
    clocks_log, clock_warnings = read_tool_log(folder / "power" / "clocks.log", {"group": r"GROUP (\w+) (\S+)", "clock": r"CLOCK (\S+) (\S+) (\d+)"})
    check_group = {}
    for group, instance in clocks_log["group"]:
        check_group[instance] = group
    clocks = [(source, float(period), int(count)) for source, period, count in clocks_log["clock"]]
    if not clocks:
        fail(f"{folder / 'power' / 'clocks.log'} names no clock")
    libraries = read_library_list(folder / "power" / "power.tcl")
    progress(f"{len(power)} instances, {len(clocks)} clocks, total {milliwatts(sum(row['total'] for row in power.values())):.3f} mW")

    cells = read_cells(libraries)
    if REFERENCE_REGISTER not in cells:
        fail(f"the Liberty files have no cell {REFERENCE_REGISTER}")
    progress(f"reading activity {folder / 'activity' / 'activity.tcl'}")
    activity = read_activity(folder / "activity" / "activity.tcl")
    progress(f"reading netlist {arguments.netlist}")
    netlist = parse_netlist(arguments.netlist, cells)
    progress(f"{len(netlist.instances)} instances, {len(netlist.driver)} driven nets")
    progress(f"reading parasitics {arguments.spef}")
    wire_cap = read_spef(arguments.spef)
    progress(f"{len(wire_cap)} nets with parasitics")

    # Match the netlist to the check's instances
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no power figure, first {missing[0]}")
    for name, cell in netlist.instances.items():
        if power[name]["cell"] != cell:
            fail(f"{name} is {cell} in the netlist and {power[name]['cell']} in the power check")
    outside = [name for name in power if name not in netlist.instances]
    outside_power = sum(power[name]["total"] for name in outside)

    def rate(instance, pin):
        key = f"{instance}.{pin}" if instance else pin
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key]

    def cell_of(instance):
        return cells[netlist.instances[instance]]

    def net_of(instance, pin):
        for name, net in netlist.connections[instance]:
            if name == pin:
                return net
        return None

    def output_nets(instance):
        cell = cell_of(instance)
        return [net for pin, net in netlist.connections[instance] if cell.pins[pin].get("direction") == "output"]

    def input_pins(instance):
        cell = cell_of(instance)
        return [(pin, net) for pin, net in netlist.connections[instance] if cell.pins[pin].get("direction") != "output"]

    def pin_load(net):
        return sum(pin_capacitance(cell_of(instance), pin) * 1e3 for instance, pin in netlist.loads.get(net, []) if instance)

    def net_cap(net):
        if net not in wire_cap:
            fail(f"net {net} has no parasitics in {arguments.spef}")
        return wire_cap[net]

    # Trace each clock from its port through buffers, gates and clock gates
    progress("tracing the clock networks")
    clock_cell = {}  # instance: (clock, level)
    sinks = {}  # (instance, pin): (clock, depth, gated)
    clock_nets = {}  # net: (clock, level)
    gated_below = {}
    for source, _, _ in clocks:
        if netlist.ports.get(source) != "input":
            fail(f"clock source {source} is not an input port of the netlist")
        queue = deque([(source, 0, False)])
        clock_nets[source] = (source, 0)
        while queue:
            net, level, gated = queue.popleft()
            for instance, pin in netlist.loads.get(net, []):
                if instance is None:
                    continue
                cell = cell_of(instance)
                role = pin_role(cell, pin)
                if cell.sequential or cell.is_macro:
                    if role == "clock":
                        sinks[(instance, pin)] = (source, level, gated)
                    continue
                if cell.is_clock_gate and role != "clock":
                    continue
                if not cell.outputs():
                    continue
                if instance in clock_cell:
                    if clock_cell[instance][0] != source:
                        fail(f"{instance} carries both {clock_cell[instance][0]} and {source}")
                    continue
                clock_cell[instance] = (source, level + 1)
                gated_below[instance] = gated
                for output in output_nets(instance):
                    clock_nets[output] = (source, level + 1)
                    queue.append((output, level + 1, gated or cell.is_clock_gate))

    # Groups as the power check forms them
    group_of = {}
    for instance in power:
        if instance not in netlist.instances:
            group_of[instance] = "combinational"
            continue
        cell = cell_of(instance)
        if cell.is_macro:
            group_of[instance] = "macro"
        elif instance in clock_cell:
            group_of[instance] = "clock"
        elif cell.sequential:
            group_of[instance] = "sequential"
        else:
            group_of[instance] = "combinational"
    differ = [name for name in power if check_group.get(name, "combinational") != group_of[name]
              and not (group_of[name] == "macro")]
    group_sum = defaultdict(lambda: Counter())
    for instance, row in power.items():
        for kind in ("internal", "switching", "leakage", "total"):
            group_sum[group_of[instance]][kind] += row[kind]
    for group in GROUPS:
        mine = milliwatts(group_sum[group]["total"])
        theirs = figures[f"{group}_power_mw"]
        if abs(mine - theirs) > TOLERANCE_MW:
            fail(f"the {group} group sums to {mine:.4f} mW here and {theirs:.4f} mW in the check "
                 f"({len(differ)} instances grouped otherwise, first {differ[:3]})")
    for kind in ("internal", "switching", "leakage"):
        mine = milliwatts(sum(row[kind] for row in power.values()))
        if abs(mine - figures[f"{kind}_power_mw"]) > TOLERANCE_MW:
            fail(f"{kind} power sums to {mine:.4f} mW here and {figures[f'{kind}_power_mw']:.4f} mW in the check")
    total_mw = milliwatts(sum(row["total"] for row in power.values()))
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the instances sum to {total_mw:.4f} mW and the check gives {figures['power_mw']:.4f} mW")
    progress(f"groups match the check within {TOLERANCE_MW} mW; {len(differ)} instances grouped otherwise than its clock query")

    # Buffer trees and their terminal loads
    terminal_memo = {}

    def terminal_roles(instance):
        # Roles of the pins that a buffer chain from this cell ends on
        if instance in terminal_memo:
            return terminal_memo[instance]
        terminal_memo[instance] = frozenset()
        roles = set()
        for net in output_nets(instance):
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    roles.add("output port")
                elif is_buffer(cell_of(load)) and load not in clock_cell:
                    roles |= terminal_roles(load)
                else:
                    roles.add(pin_role(cell_of(load), pin))
        terminal_memo[instance] = frozenset(roles)
        return terminal_memo[instance]

    # Rows of cells that synthesis did not name
    progress("attributing cells to units")
    row_of = {}
    named = {}
    for instance in netlist.instances:
        cell = cell_of(instance)
        unit = unit_of_name(instance)
        if unit:
            named[instance] = unit
            row_of[instance] = unit
        elif instance in clock_cell:
            row_of[instance] = "clock tree"
        elif is_tie(cell) or not cell.outputs():
            row_of[instance] = "tie and antenna cells"
        elif is_buffer(cell):
            roles = terminal_roles(instance)
            inputs = input_pins(instance)
            driven_by_port = inputs and netlist.driver.get(inputs[0][1], (0,))[0] is None
            if roles == {"scan enable"}:
                row_of[instance] = "scan-enable tree"
            elif roles == {"reset"}:
                row_of[instance] = "reset tree"
            elif instance.startswith(HOLD_PREFIXES):
                row_of[instance] = "hold buffers"
            elif instance.startswith(PORT_PREFIXES) or driven_by_port \
                    or all(load is None for net in output_nets(instance) for load, _ in netlist.loads[net]):
                row_of[instance] = "port buffers"
            elif not re.match(r"_\d+_", instance) and prefix_of(instance) not in LOGIC_PREFIXES:
                row_of[instance] = "repair buffers"
    for instance in outside:
        row_of[instance] = "fill cells"

    # Forward attribution: the units of the registers and macro pins that a gate's output reaches first
    label = dict(named)
    how = {}
    frontier = {}
    for instance, unit in named.items():
        for pin, net in input_pins(instance):
            driver = netlist.driver.get(net, (None,))[0]
            if driver and driver not in named and driver not in clock_cell and pin_role(cell_of(instance), pin) != "clock":
                frontier.setdefault(driver, Counter())[unit] += 1
    while frontier:
        following = {}
        for instance, votes in frontier.items():
            if instance in label:
                continue
            label[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            how[instance] = "forward"
        for instance in frontier:
            for pin, net in input_pins(instance):
                driver = netlist.driver.get(net, (None,))[0]
                if driver and driver not in label and driver not in clock_cell:
                    following.setdefault(driver, Counter())[label[instance]] += 1
        frontier = following

    # Backward attribution for gates that reach no register: the units of the cells that drive them
    frontier = {}
    for instance, unit in list(label.items()):
        for net in output_nets(instance):
            for load, _ in netlist.loads.get(net, []):
                if load and load not in label and load not in clock_cell:
                    frontier.setdefault(load, Counter())[unit] += 1
    while frontier:
        following = {}
        for instance, votes in frontier.items():
            if instance in label:
                continue
            label[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            how[instance] = "backward"
        for instance in frontier:
            for net in output_nets(instance):
                for load, _ in netlist.loads.get(net, []):
                    if load and load not in label and load not in clock_cell:
                        following.setdefault(load, Counter())[label[instance]] += 1
        frontier = following

    for instance in netlist.instances:
        if instance not in row_of:
            row_of[instance] = label.get(instance, "unattributed")
    attributed = [instance for instance in netlist.instances if instance in how and row_of[instance] == label[instance]]
    attributed_power = sum(power[instance]["total"] for instance in attributed)
    progress(f"{len(attributed)} cells attributed by connectivity, {milliwatts(attributed_power):.3f} mW")

    # Registers: clock, enable, and the pin split of their internal power
    progress("classifying registers")
    cycles = {source: 1.0 / period for source, period, _ in clocks}
    reference = cells[REFERENCE_REGISTER]
    energies = {pin: PinEnergy(attributes) for pin, attributes in reference.pins.items()}
    for pin in ("CLK", "D", "SCD", "Q"):
        if not energies.get(pin) or not energies[pin].groups:
            fail(f"{REFERENCE_REGISTER} has no internal power on {pin}")
    registers = {}
    for (instance, pin), (source, depth, gated) in sinks.items():
        cell = cell_of(instance)
        if cell.is_macro:
            continue
        q_net = net_of(instance, "Q")
        load_pf = (net_cap(q_net) + pin_load(q_net)) / 1e3 if q_net else 0.0
        connected = [name for name in energies if name in cell.pins and net_of(instance, name)]
        rates = {name: rate(instance, name)[0] for name in connected}
        duties = {name: rate(instance, name)[1] for name in connected}
        estimates = {name: energies[name].joules(rates, duties, load_pf) * rates[name] for name in connected}
        scale = power[instance]["internal"] / sum(estimates.values()) if sum(estimates.values()) else 0.0
        clock_pulses = rate(instance, "CLK")[0] / 2 / cycles[source]
        q_changes = rate(instance, "Q")[0] / cycles[source] if q_net else 0.0
        registers[instance] = {
            "clock": source, "gated": gated, "pulses": clock_pulses, "changes": q_changes,
            "split": {name: value * scale for name, value in estimates.items()}, "estimate": sum(estimates.values()),
            "enable_name": bool(re.search(r"\$_(S|AL)?DFF\w*E_", instance)),
        }

    # Find feedback from Q to D through a few gates
    def feeds_back(instance):
        q_net = net_of(instance, "Q")
        d_net = net_of(instance, "D")
        seen = {d_net}
        layer = [d_net]
        for _ in range(FEEDBACK_DEPTH + 1):
            if q_net in seen:
                return True
            following = []
            for net in layer:
                driver = netlist.driver.get(net, (None,))[0]
                if driver is None or cell_of(driver).sequential or cell_of(driver).is_macro:
                    continue
                for _, source_net in input_pins(driver):
                    if source_net not in seen:
                        seen.add(source_net)
                        following.append(source_net)
            layer = following
        return q_net in seen

    for instance, register in registers.items():
        register["feedback"] = feeds_back(instance)
        register["enable"] = register["enable_name"] or register["feedback"]
        if register["gated"]:
            loads = register["pulses"]
            register["class"] = "rarely, gated clock" if loads < RARE_FRACTION else "enable, gated clock"
        elif register["enable"]:
            register["class"] = "rarely, enable" if register["changes"] < RARE_FRACTION else "enable, feedback"
        else:
            register["class"] = "rarely, every cycle" if register["changes"] < RARE_FRACTION else "every cycle"

    # Write the breakdown
    progress("writing the tables")
    out = []
    write = out.append
    periods = ", ".join(f"{source} {period * 1e9:.3f} ns" for source, period, _ in clocks)
    total_text = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
    write(heading("Power breakdown", "="))
    write(f"Generated by scripts/power_breakdown.py from the power check in {folder} "
          f"(sign-off {report.get('version', '?')}, verdict {report.get('verdict', '?')}), the netlist "
          f"{arguments.netlist} and the parasitics {arguments.spef}. The check gives {total_text}. "
          f"Clocks: {periods}. Every power figure below is the check's own per-instance figure or a sum of them, "
          f"unless it is marked as an estimate.\n")
    write("The check's own items and notes::\n")
    for item in report["checks"]["power"].get("items", []):
        write(f"    {item['status'].upper():5} {item['name']}: {item['text']}")
    for note in report["checks"]["power"].get("notes", []):
        write(f"    note: {note}")
    warnings = power_warnings + clock_warnings
    write(f"\nIts power session counted {power_log['pins'][0][0] if power_log['pins'] else 'no'} pins, and its logs hold "
          f"{len(warnings)} warnings{': ' + '; '.join(warnings[:3]) if warnings else ''}.\n")

    # By group
    write(heading("By group"))
    group_cells = Counter(group_of.values())
    rows = []
    for group in GROUPS:
        if not group_cells[group] and group == "pad":
            continue
        sums = group_sum[group]
        rows.append([group, group_cells[group], mw(sums["internal"]), mw(sums["switching"]), mw(sums["leakage"], 4),
                     mw(sums["total"]), f"{figures[f'{group}_power_mw']:.3f}"])
    rows.append(["total", len(power), mw(sum(s["internal"] for s in group_sum.values())),
                 mw(sum(s["switching"] for s in group_sum.values())), mw(sum(s["leakage"] for s in group_sum.values()), 4),
                 mw(sum(s["total"] for s in group_sum.values())), f"{figures['power_mw']:.3f}"])
    write(table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Check mW"], rows))
    write(f"The clock network is every cell reached from the ports {', '.join(source for source, _, _ in clocks)} through "
          f"buffers, gates and clock gates down to the register and SRAM clock pins ({len(clock_cell)} cells). "
          f"Sequential cells are the other cells with a flop, macros are the cells of the SRAM libraries, and the "
          f"rest is combinational, fill included ({len(outside)} fill cells, {mw(outside_power, 4)} mW). "
          f"The sums agree with the check within {TOLERANCE_MW} mW, and {len(differ)} instances fall into another "
          f"group than the check's own clock query puts them in.\n")

    # By unit
    write(heading("By unit"))
    unit_rows = defaultdict(lambda: {"cells": 0, "sequential": 0.0, "macro": 0.0, "named": 0.0, "attributed": 0.0,
                                     "attributed_cells": 0, "internal": 0.0, "total": 0.0})
    for instance in power:
        unit = row_of[instance]
        entry = unit_rows[unit]
        entry["cells"] += 1
        watts = power[instance]["total"]
        entry["total"] += watts
        entry["internal"] += power[instance]["internal"]
        group = group_of[instance]
        if group in ("sequential", "macro"):
            entry[group] += watts
        elif instance in how and unit == label.get(instance):
            entry["attributed"] += watts
            entry["attributed_cells"] += 1
        else:
            entry["named"] += watts
    rows = []
    grand = sum(entry["total"] for entry in unit_rows.values())
    for unit in ordered_units(unit_rows):
        entry = unit_rows[unit]
        rows.append([unit, entry["cells"], mw(entry["sequential"]), mw(entry["macro"]), mw(entry["named"]),
                     f"{entry['attributed_cells']} / {mw(entry['attributed'])}", mw(entry["internal"]), mw(entry["total"]),
                     f"{100 * entry['total'] / grand:.1f}"])
    rows.append(["total", sum(entry["cells"] for entry in unit_rows.values()), "", "", "", "",
                 mw(sum(entry["internal"] for entry in unit_rows.values())), mw(grand), "100.0"])
    if abs(milliwatts(grand) - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the units sum to {milliwatts(grand):.4f} mW, the check to {figures['power_mw']:.4f} mW")
    write(table(["Unit", "Cells", "Registers mW", "Macros mW", "Other cells mW", "By connectivity (cells / mW)",
                 "Internal mW", "Total mW", "%"], rows))
    forward = sum(power[instance]["total"] for instance in attributed if how[instance] == "forward")
    write(f"Registers, macros, clock gates and synchronizer cells keep their unit's hierarchical name. Synthesis "
          f"flattened the logic, so each unnamed gate takes the unit that most of the registers and macro pins that "
          f"its output reaches first belong to, counted through unnamed gates and buffers ({sum(1 for i in attributed if how[i] == 'forward')} "
          f"cells, {mw(forward)} mW). A gate that reaches none takes the unit of the registers that drive it "
          f"({sum(1 for i in attributed if how[i] == 'backward')} cells, {mw(attributed_power - forward)} mW). "
          f"In all {len(attributed)} cells and {mw(attributed_power)} mW ({100 * attributed_power / grand:.1f}%) were "
          f"attributed this way. The clock tree row holds the unnamed clock cells (clock gates stay in their unit). "
          f"Buffers and inverters whose loads, through other buffers, are only scan-enable or only reset pins form the "
          f"two tree rows, whatever their names. Hold buffers carry the hold repair's names, port buffers the port "
          f"buffering's names or a port on their input or every output, and repair buffers are the other buffers "
          f"that the layout tool inserted.\n")
    lost = sorted(instance for instance, row in row_of.items() if row == "unattributed")
    if lost:
        write(f"Unattributed: {', '.join(f'``{name}`` ({netlist.instances[name]})' for name in lost[:5])}"
              f"{f' and {len(lost) - 5} more' if len(lost) > 5 else ''}, which reach and are reached by no register or SRAM.\n")

    # Clock levels
    write(heading("Clock networks by level"))
    for index, (source, period, count) in enumerate(sorted(clocks, key=lambda clock: -clock[2])):
        levels = defaultdict(lambda: {"buffers": 0, "gates": 0, "other": 0, "behind": 0, "wire": 0.0, "pins": 0.0,
                                      "internal": 0.0, "switching": 0.0})
        behind_power = 0.0
        levels[0]["wire"] = net_cap(source)
        levels[0]["pins"] = pin_load(source)
        for instance, (clock, level) in clock_cell.items():
            if clock != source:
                continue
            entry = levels[level]
            cell = cell_of(instance)
            entry["gates" if cell.is_clock_gate else "buffers" if is_buffer(cell) else "other"] += 1
            if gated_below[instance] and not cell.is_clock_gate:
                entry["behind"] += 1
                behind_power += power[instance]["internal"] + power[instance]["switching"]
            entry["internal"] += power[instance]["internal"]
            entry["switching"] += power[instance]["switching"]
            for net in output_nets(instance):
                entry["wire"] += net_cap(net)
                entry["pins"] += pin_load(net)
        depth_count = Counter()
        depth_gated = Counter()
        for (instance, pin), (clock, depth, gated) in sinks.items():
            if clock == source:
                depth_count[depth] += 1
                depth_gated[depth] += gated
        buffers = sum(entry["buffers"] for entry in levels.values())
        gates = sum(entry["gates"] for entry in levels.values())
        others = sum(entry["other"] for entry in levels.values())
        tree_power = sum(entry["internal"] + entry["switching"] for entry in levels.values())
        write(f"**{source}** ({1e-6 / period:.0f} MHz, {count} registers and macros by the check): "
              f"{max(levels)} levels of cells, {buffers} buffers and inverters, {gates} clock gates"
              f"{f', {others} other gates' if others else ''}, {sum(depth_count.values())} clock pins, "
              f"{mw(tree_power)} mW of internal and switching power in its cells, {mw(behind_power)} mW of it in the "
              f"{sum(entry['behind'] for entry in levels.values())} buffers behind a clock gate.\n")
        rows = []
        for level in sorted(levels):
            entry = levels[level]
            rows.append([level, entry["buffers"] + entry["other"], entry["behind"], entry["gates"], f"{entry['wire']:.1f}",
                         f"{entry['pins']:.1f}", mw(entry["internal"]), mw(entry["switching"]),
                         mw(entry["internal"] + entry["switching"])])
        write(table(["Level", "Buffers", "Behind a gate", "Clock gates", "Wire fF", "Pin load fF", "Internal mW",
                     "Switching mW", "Power mW"], rows))
        if index == 0:
            write("Level 0 is the net of the port, whose switching power no cell carries. The cells of a level drive its "
                  "nets, and their wire capacitance is the total capacitance of the extracted net, coupling included. "
                  "Pin load is the Liberty capacitance of the pins on those nets. Buffers count the inverters and any "
                  "other gate on the clock path.\n")
        rows = [[depth, depth_count[depth], depth_gated[depth]] for depth in sorted(depth_count)]
        write(table(["Cells to sink", "Clock pins", "Behind a clock gate"], rows))

    # Registers by load rate
    write(heading("Registers by how often they load"))
    classes = ["every cycle", "enable, gated clock", "enable, feedback", "rarely, gated clock", "rarely, enable", "rarely, every cycle"]
    rows = []
    totals = Counter()
    for name in classes:
        members = [register for register in registers.values() if register["class"] == name]
        internal = sum(power[instance]["internal"] for instance, register in registers.items() if register["class"] == name)
        switching = sum(power[instance]["switching"] for instance, register in registers.items() if register["class"] == name)
        parts = {pin: sum(register["split"].get(pin, 0.0) for register in members) for pin in ("CLK", "D", "SCD", "Q")}
        totals.update({"count": len(members), "internal": internal, "switching": switching, **parts})
        rows.append([name, len(members), mw(internal), mw(parts["CLK"]), mw(parts["D"]), mw(parts["SCD"]),
                     mw(parts["Q"]), mw(switching)])
    rows.append(["total", totals["count"], mw(totals["internal"]), mw(totals["CLK"]), mw(totals["D"]), mw(totals["SCD"]),
                 mw(totals["Q"]), mw(totals["switching"])])
    write(table(["Class", "Registers", "Internal mW", "CLK mW (est.)", "D mW (est.)", "SCD mW (est.)", "Q mW (est.)", "Switching mW"], rows))
    estimate_sum = sum(register["estimate"] for register in registers.values())
    typical_duties = {"CLK": 0.5, "D": 0.5, "Q": 0.5, "SCD": 0.5, "SCE": 0.0, "RESET_B": 1.0}
    typical_rates = {"CLK": 2 * max(cycles.values())}
    e = {pin: energies[pin].joules(typical_rates, typical_duties, 0.005) * 1e12 for pin in ("CLK", "D", "SCD", "Q")}
    write(f"A register is gated when a clock gate stands on its clock path, and has an enable when synthesis named it "
          f"as an enable flop or its Q reaches its D through at most {FEEDBACK_DEPTH} gates (a feedback multiplexer, "
          f"or a counter). Loads of a gated register are its clock pulses. A register without a gate loads in every "
          f"cycle, so for it the class counts the cycles in which its value changes (Q toggles), which is a lower "
          f"bound on the loads of an enable register. Rarely means under {100 * RARE_FRACTION:.0f}% of cycles. "
          f"The pin columns are an estimate: each register's internal power from the check is split in proportion "
          f"to each pin's toggle rate times its energy per transition from the internal power of {REFERENCE_REGISTER} "
          f"in the typical Liberty at {REFERENCE_SLEW_NS} ns slew. The groups of a pin are summed as the timer sums them, "
          f"each with the chance of its condition from the register's own pin duties. For a register in functional mode "
          f"(scan enable low, reset high, other pins at half duty) that gives CLK {e['CLK']:.4f}, D {e['D']:.4f}, "
          f"SCD {e['SCD']:.4f} and Q {e['Q']:.4f} pJ per transition (Q at 5 fF; each register's Q takes its own load). "
          f"Unscaled, the estimates sum to {mw(estimate_sum)} mW against the check's {mw(totals['internal'])} mW. "
          f"Switching is the power of each register's Q net.\n")
    by_unit = defaultdict(list)
    for instance in registers:
        by_unit[row_of[instance]].append(instance)
    rows = []
    for unit in ordered_units(by_unit):
        members = by_unit[unit]
        kinds = Counter(registers[i]["class"].split(",")[0] for i in members)
        gated = sum(1 for i in members if registers[i]["class"] == "enable, gated clock")
        rows.append([unit, len(members), kinds["every cycle"], gated, kinds["enable"] - gated, kinds["rarely"],
                     mw(sum(power[i]["internal"] for i in members)), mw(sum(registers[i]["split"].get("CLK", 0.0) for i in members))])
    write("By unit:\n")
    write(table(["Unit", "Registers", "Every cycle", "Gated", "Feedback", "Rarely", "Internal mW", "CLK mW (est.)"], rows))

    rows = []
    by_base = defaultdict(list)
    for instance, register in registers.items():
        if register["class"] in ("rarely, every cycle", "rarely, enable"):
            by_base[(register["class"], register_base(instance))].append(instance)
    for (kind, base), members in sorted(by_base.items(), key=lambda item: -sum(registers[i]["split"].get("CLK", 0) for i in item[1]))[:TOP_COUNT]:
        rows.append([f"``{base}``", kind.split(", ")[1], len(members), mw(sum(power[i]["internal"] for i in members)),
                     mw(sum(registers[i]["split"].get("CLK", 0) for i in members)),
                     f"{100 * max(registers[i]['changes'] for i in members):.2f}"])
    if rows:
        write(f"Registers without a clock gate whose value changes in under {100 * RARE_FRACTION:.0f}% of cycles, by RTL register "
              f"(the {TOP_COUNT} with the most clock-pin power of {len(by_base)}):\n")
        write(table(["Register", "Class", "Bits", "Internal mW", "CLK mW (est.)", "Most changes %"], rows))

    # Gated registers whose D toggles while the clock is stopped
    write(heading("Gated registers with a toggling D pin"))
    by_base = defaultdict(list)
    for instance, register in registers.items():
        if register["gated"] and rate(instance, "D")[0] > 0 and register["pulses"] < 1.0:
            by_base[register_base(instance)].append(instance)
    rows = []
    stopped_total = 0.0
    count_total = 0
    for base, members in sorted(by_base.items(), key=lambda item: -sum(registers[i]["split"].get("D", 0) for i in item[1])):
        d_power = sum(registers[i]["split"].get("D", 0.0) for i in members)
        stopped = sum(registers[i]["split"].get("D", 0.0) * (1 - registers[i]["pulses"]) for i in members)
        stopped_total += stopped
        count_total += len(members)
        mean_rate = sum(rate(i, "D")[0] for i in members) / len(members)
        mean_pulses = sum(registers[i]["pulses"] for i in members) / len(members)
        rows.append([f"``{base}``", len(members), f"{100 * mean_pulses:.1f}", f"{mean_rate / 1e6:.1f}", mw(d_power), mw(stopped)])
    all_d = sum(register["split"].get("D", 0.0) for register in registers.values())
    if rows:
        write(table(["Register", "Bits", "Loads %", "D toggles (M/s)", "D pin mW (est.)", "While stopped mW (est.)"], rows[:TOP_COUNT]))
    write(f"{count_total} gated registers toggle their D pin, and an estimated {mw(stopped_total)} mW of D-pin internal "
          f"power falls in cycles in which their clock is stopped ({mw(all_d)} mW is the estimate for every D pin of the "
          f"block). Loads is the share of cycles with a clock pulse. "
          + (f"{len(rows) - TOP_COUNT} smaller registers are not listed. " if len(rows) > TOP_COUNT else "") + "\n")

    # Write data nets of the gated registers
    feeding = defaultdict(set)
    for base, members in by_base.items():
        for instance in members:
            feeding[net_of(instance, "D")].add(base)
    fanout_cells = set()
    for net in feeding:
        driver = netlist.driver.get(net, (None,))[0]
        while driver and is_buffer(cell_of(driver)) and row_of[driver] in ("repair buffers", "hold buffers") \
                and all(load and pin_role(cell_of(load), pin) == "register D" or (load and is_buffer(cell_of(load)))
                        for out in output_nets(driver) for load, pin in netlist.loads[out]):
            fanout_cells.add(driver)
            driver = netlist.driver.get(input_pins(driver)[0][1], (None,))[0]
    write(f"Buffers that carry only such data to D pins: {len(fanout_cells)} cells, {mw(sum(power[i]['total'] for i in fanout_cells))} mW "
          f"(internal and switching of the buffers and their nets).\n")

    # SRAMs
    write(heading("SRAMs"))
    rows = []
    for instance in sorted(i for i in netlist.instances if cell_of(i).is_macro):
        cell = cell_of(instance)
        clock_pin = next((pin for pin in cell.pins if cell.pins[pin].get("clock") == "true"), None)
        source = sinks.get((instance, clock_pin), ("?",))[0]
        values = [f"``{instance}``", cell.name.split("_")[3] if cell.name.count("_") >= 3 else cell.name]
        for pin in ("A_CLK", "A_MEN", "A_REN", "A_WEN"):
            if pin not in cell.pins:
                values.append("-")
                continue
            toggles, duty = rate(instance, pin)
            values.append(f"{duty:.3f} / {toggles / 1e6:.2f}")
        values += [mw(power[instance]["internal"]), mw(power[instance]["switching"]), mw(power[instance]["total"])]
        rows.append(values)
    write(table(["Macro", "Size", "A_CLK", "A_MEN", "A_REN", "A_WEN", "Internal mW", "Switching mW", "Total mW"], rows))
    write("Each pin column gives the duty and the toggle rate in millions of transitions per second. Nearly all of an "
          "SRAM's power is the energy per clock edge that its Liberty gives for the enable state at the edge.\n")

    # Repair and hold buffers
    write(heading("Inserted cells by name"))
    by_prefix = defaultdict(list)
    for instance in netlist.instances:
        prefix = prefix_of(instance)
        if prefix and not unit_of_name(instance):
            by_prefix[prefix].append(instance)
    rows = []
    for prefix, members in sorted(by_prefix.items(), key=lambda item: -sum(power[i]["total"] for i in item[1])):
        mix = Counter(netlist.instances[i].removeprefix("sg13g2_") for i in members).most_common(3)
        places = Counter(row_of[i] for i in members).most_common(3)
        rows.append([f"{prefix}*", len(members), ", ".join(f"{name} {count}" for name, count in mix),
                     ", ".join(f"{name} {count}" for name, count in places),
                     mw(sum(power[i]["internal"] for i in members)), mw(sum(power[i]["switching"] for i in members)),
                     mw(sum(power[i]["total"] for i in members))])
    write(table(["Name", "Cells", "Main cells", "Rows", "Internal mW", "Switching mW", "Total mW"], rows))
    rows = []
    for row_name in ("repair buffers", "hold buffers", "port buffers"):
        kinds = defaultdict(list)
        for instance, row in row_of.items():
            if row == row_name:
                roles = terminal_roles(instance)
                kinds[" and ".join(sorted(roles)) if len(roles) <= 2 else "three or more kinds"].append(instance)
        for kind, members in sorted(kinds.items(), key=lambda item: -sum(power[i]["total"] for i in item[1])):
            rows.append([row_name, kind or "nothing", len(members), mw(sum(power[i]["total"] for i in members))])
    write(table(["Row", "Ends on", "Cells", "Total mW"], rows))
    write("A buffer ends on the pins that its output reaches through other buffers. Scan enable is the SCE pin of "
          "registers and clock gates, reset is RESET_B, and a logic gate is any other cell's input.\n")

    # Top instances and nets
    write(heading(f"The {TOP_COUNT} instances with the most power"))
    rows = []
    for instance in sorted(netlist.instances, key=lambda i: -power[i]["total"])[:TOP_COUNT]:
        rows.append([f"``{instance}``", netlist.instances[instance].removeprefix("sg13g2_"), group_of[instance], row_of[instance],
                     mw(power[instance]["internal"]), mw(power[instance]["switching"]), mw(power[instance]["total"])])
    write(table(["Instance", "Cell", "Group", "Unit", "Internal mW", "Switching mW", "Total mW"], rows))
    write(heading(f"The {TOP_COUNT} nets with the most switching power"))
    nets = []
    macro_switching = 0.0
    for net, (driver, pin) in netlist.driver.items():
        if driver is None:
            continue
        if len(output_nets(driver)) != 1:
            macro_switching += power[driver]["switching"] / len(output_nets(driver))
            continue
        nets.append((power[driver]["switching"], net, driver, pin))
    def net_rows(chosen):
        rows = []
        for switching, net, driver, pin in chosen:
            rows.append([f"``{net}``", f"``{driver}``", label.get(driver, row_of[driver]), len(netlist.loads.get(net, [])), f"{net_cap(net):.1f}",
                         f"{pin_load(net):.1f}", f"{rate(driver, pin)[0] / 1e6:.1f}", mw(switching)])
        return rows

    headers = ["Net", "Driver", "Unit", "Loads", "Wire fF", "Pin load fF", "Toggles (M/s)", "Switching mW"]
    nets.sort(reverse=True)
    write(table(headers, net_rows(nets[:TOP_COUNT])))
    write(f"A net's switching power is that of its driver, whose only output it is. The nets of the SRAM outputs "
          f"share their macro's figure and are left out ({mw(macro_switching)} mW in all). Outside the clock networks "
          f"the {TOP_COUNT // 2} nets with the most switching power are these:\n")
    write(table(headers, net_rows([entry for entry in nets if entry[1] not in clock_nets][:TOP_COUNT // 2])))

    text = "\n".join(out)
    if arguments.output:
        Path(arguments.output).write_text(text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    progress("done")


if __name__ == "__main__":
    main()
