#!/usr/bin/env python3
# Hand-off view check

import argparse
import json
import re
import sys
from pathlib import Path

# Ports that must have arcs in the timing models, by prefix, with their clock
ARC_PORTS = [("chan_", "core_clk"), ("pass_", "core_clk"), ("reg_", "reg_clk")]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
FORBIDDEN_LAYER = "TopMetal2"
ROLE_ORDER = ["slow", "typ", "fast"]
COMPARE_LOAD_PF = 0.010

faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 40:
        print("check_views: FAULT", text)


def fail_now(text):
    print("check_views: FAIL", text)
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    return path.read_text(errors="replace")


# RTL top ports, one name for each bit
def rtl_ports(files, top):
    constants = {}
    header = None
    for file in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(Path(file)), flags=re.S)
        for name, value in re.findall(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;]+);", text):
            try:
                constants[name] = evaluate(value, constants)
            except (ValueError, SyntaxError, ZeroDivisionError):
                pass
        found = re.search(rf"\bmodule\s+{top}\b.*?\((.*?)\)\s*;", text, re.S)
        if found:
            header = found.group(1)
    if header is None:
        fail_now(f"no module {top} in the RTL files")
    ports = {}
    direction, width = None, None
    for item in header.split(","):
        found = re.fullmatch(r"\s*(input|output|inout)?\s*((?:logic|wire|reg|var|signed|unsigned)\b\s*)*(\[[^\]]+\])?\s*(\w+)\s*", item)
        if not found:
            fail_now(f"cannot read the port declaration '{item.strip()}' of {top}")
        if found.group(1):
            direction, width = found.group(1), found.group(3)
        elif found.group(3):
            width = found.group(3)
        if direction is None:
            fail_now(f"port {found.group(4)} of {top} has no direction")
        name = found.group(4)
        if width:
            try:
                msb, lsb = (evaluate(bound, constants) for bound in width[1:-1].split(":"))
            except (ValueError, SyntaxError, ZeroDivisionError):
                fail_now(f"cannot work out the width {width} of port {name}")
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def evaluate(expression, constants):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(constants[word.group()]) if word.group() in constants else "?", expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(expression)
    return int(eval(text.replace("/", "//")))


# Die size from the DEF header, in microns
def die_size(path):
    if not Path(path).is_file():
        fail_now(f"{path} is missing")
    units, die = None, None
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                die = (x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    if not units or not die:
        fail_now(f"no units or die area in {path}")
    return tuple(value / units for value in die)


# Pin order file
def check_pins(path, ports, die):
    pins = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fault(f"{path.name}:{number}: expected pin, edge, layer, x and y")
            continue
        name, edge, layer = fields[:3]
        try:
            x, y = float(fields[3]), float(fields[4])
        except ValueError:
            fault(f"{path.name}:{number}: position is not a number")
            continue
        if name in pins:
            fault(f"{path.name}: {name} is listed twice")
        pins[name] = (edge, layer, x, y)
        gap = {"north": die[3] - y, "south": y - die[1], "east": die[2] - x, "west": x - die[0]}.get(edge)
        if gap is None:
            fault(f"{path.name}: {name} has no edge named {edge}")
        elif not 0 <= gap <= 1.0:
            fault(f"{path.name}: {name} lies {gap:.3f} um from the {edge} edge")
    for name in sorted(set(ports) - set(pins)):
        fault(f"{path.name}: port {name} is missing")
    for name in sorted(set(pins) - set(ports)):
        fault(f"{path.name}: {name} is no port of the RTL")
    print(f"check_views: {path.name}: {len(pins)} pins for {len(ports)} port bits")
    return pins


# Abstract
def check_lef(path, top, ports, die, pins):
    text = read_text(path)
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [top]:
        fail_now(f"{path.name} holds the macros {macros}, expected {top} alone")
    body = text[text.index(f"MACRO {top}"):]
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        fault(f"{path.name}: {top} is not of class BLOCK")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    width, height = die[2] - die[0], die[3] - die[1]
    if not size:
        fault(f"{path.name}: no SIZE")
    elif abs(float(size.group(1)) - width) > 0.001 or abs(float(size.group(2)) - height) > 0.001:
        fault(f"{path.name}: SIZE {size.group(1)} BY {size.group(2)} differs from the die {width:.3f} by {height:.3f} um")
    found = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(float(value) for value in words[1:5])))
        found[name] = (direction and direction.group(1), use and use.group(1), shapes)
    for name, direction in sorted(ports.items()):
        if name not in found:
            fault(f"{path.name}: port {name} is missing")
            continue
        lef_direction, use, shapes = found[name]
        if lef_direction != direction.upper():
            fault(f"{path.name}: {name} is {lef_direction}, the RTL has {direction}")
        if not shapes:
            fault(f"{path.name}: {name} has no shape")
        elif name in pins:
            edge, layer, x, y = pins[name]
            if not any(shape[0] == layer and abs((shape[1] + shape[3]) / 2 - x) < 0.005 and abs((shape[2] + shape[4]) / 2 - y) < 0.005
                       for shape in shapes):
                fault(f"{path.name}: {name} is not on {layer} at {x:.3f} {y:.3f} as in the pin order")
    for name, use in SUPPLIES.items():
        if name not in found:
            fault(f"{path.name}: supply pin {name} is missing")
            continue
        if found[name][1] != use:
            fault(f"{path.name}: {name} has USE {found[name][1]}, expected {use}")
        layers = {shape[0] for shape in found[name][2]}
        if layers != {SUPPLY_LAYER}:
            fault(f"{path.name}: {name} lies on {sorted(layers)}, expected {SUPPLY_LAYER} alone")
    for name in sorted(set(found) - set(ports) - set(SUPPLIES)):
        fault(f"{path.name}: pin {name} is no port of the RTL")
    if re.search(rf"^\s*LAYER\s+{FORBIDDEN_LAYER}\b", body, re.M):
        fault(f"{path.name}: a shape lies on {FORBIDDEN_LAYER}")
    supply_straps = sum(len(found[name][2]) for name in SUPPLIES if name in found)
    print(f"check_views: {path.name}: {len(found)} pins, {supply_straps} supply straps, size {width:.2f} x {height:.2f} um")


# Liberty reader: groups with their attributes and subgroups
class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments, self.attributes, self.groups = kind, arguments, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    tokens = [token for token in TOKEN.findall(read_text(path)) if token.strip() and token.strip() != "\\" and not token.startswith("/*")]
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def group(kind, arguments):
        node = Group(kind, arguments)
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take()
                node.attributes[name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                take()
                values = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        values.append(token.strip('"'))
                take()
                if tokens[position] == "{":
                    take()
                    node.groups.append(group(name, values))
                    take()
                else:
                    node.groups.append(Group(name, values))
                    if tokens[position] == ";":
                        take()
            else:
                raise ValueError(f"unexpected '{name}' near token {position}")
        return node

    try:
        kind = take()
        take()
        arguments = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take()
        take()
        return group(kind, arguments)
    except (IndexError, ValueError) as error:
        fail_now(f"cannot read {path}: {error}")


def corner_conditions(corner):
    found = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not found:
        fail_now(f"corner {corner} names no voltage and temperature")
    volts = float(f"{found.group(1)}.{found.group(2)}")
    celsius = -float(found.group(4)) if found.group(3) else float(found.group(4))
    return volts, celsius


def check_liberty(path, top, corner, ports, clocks, resets):
    library = read_liberty(path)
    volts, celsius = corner_conditions(corner)
    if library.arguments != [f"{top}_{corner}"]:
        fault(f"{path.name}: library {library.arguments} is not named {top}_{corner}")
    for name, expected in (("nom_voltage", volts), ("nom_temperature", celsius)):
        value = library.attributes.get(name)
        if value is None or abs(float(value) - expected) > 1e-6:
            fault(f"{path.name}: {name} is {value}, corner {corner} needs {expected:g}")
    for group in library.groups:
        if group.kind == "voltage_map" and group.arguments[:1] == ["VDD"] and abs(float(group.arguments[1]) - volts) > 1e-6:
            fault(f"{path.name}: voltage_map VDD is {group.arguments[1]} V, corner {corner} needs {volts:g}")
    cells = [cell for cell in library.all("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        fail_now(f"{path.name}: no single cell {top}")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = (group, group.attributes.get("direction"))
        elif group.kind == "bus":
            for pin in group.all("pin"):
                pins[pin.arguments[0]] = (pin, pin.attributes.get("direction", group.attributes.get("direction")))
    templates = {group.arguments[0]: group for group in library.all("lu_table_template")}
    delays = {}
    arcs = 0
    for name, direction in sorted(ports.items()):
        if name not in pins:
            fault(f"{path.name}: port {name} is missing")
            continue
        pin, lib_direction = pins[name]
        if lib_direction != direction:
            fault(f"{path.name}: {name} is {lib_direction}, the RTL has {direction}")
        timings = [(timing.attributes.get("related_pin"), timing.attributes.get("timing_type"), timing) for timing in pin.all("timing")]
        if name in clocks and pin.attributes.get("clock") != "true":
            fault(f"{path.name}: clock {name} is not marked as a clock")
        clock = next((clock for prefix, clock in ARC_PORTS if name.startswith(prefix)), None)
        if clock is None or name in clocks or name in resets:
            continue
        needed = ["setup_rising", "hold_rising"] if direction == "input" else ["rising_edge"]
        for kind in needed:
            if not any(related == clock and timing_type == kind for related, timing_type, _ in timings):
                fault(f"{path.name}: {name} has no {kind} arc from {clock}")
            else:
                arcs += 1
        if direction == "output":
            values = [delay_at(table, templates, COMPARE_LOAD_PF) for related, timing_type, timing in timings
                      if related == clock and timing_type == "rising_edge" for table in timing.all("cell_rise")]
            if values:
                delays[name] = max(values)
    for name in sorted(set(pins) - set(ports)):
        fault(f"{path.name}: pin {name} is no port of the RTL")
    print(f"check_views: {path.name}: {len(pins)} pins, {arcs} arcs checked, {library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C")
    return delays


def numbers(text):
    return [float(value) for value in text.split(",")]


# Delay of a clock-to-output table at an ideal clock edge and the given load
def delay_at(table, templates, load):
    template = templates.get(table.arguments[0] if table.arguments else None)
    rows = table.all("values")
    if template is None or not rows or template.attributes.get("variable_2") != "total_output_net_capacitance":
        fail_now(f"cannot read a cell_rise table of template {table.arguments}")
    loads = numbers(template.all("index_2")[0].arguments[0])
    delays = numbers(rows[0].arguments[0])
    if len(loads) != len(delays) or len(loads) < 2:
        fail_now(f"table of template {table.arguments[0]} does not match its load index")
    upper = next((index for index, value in enumerate(loads) if value >= load), len(loads) - 1)
    upper = max(upper, 1)
    low, high = loads[upper - 1], loads[upper]
    return delays[upper - 1] + (delays[upper] - delays[upper - 1]) * (load - low) / (high - low)


# Parasitics: header, capacitance unit and net count
def check_spef(path, top):
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    design, unit, nets = None, None, 0
    with open(path, errors="replace") as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*C_UNIT "):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), float("nan"))
            elif line.startswith("*D_NET "):
                nets += 1
    if design != top:
        fault(f"{path.name}: design {design}, expected {top}")
    if unit is None or unit != unit:
        fault(f"{path.name}: no capacitance unit")
    if nets == 0:
        fault(f"{path.name}: no net")
    print(f"check_views: {path.name}: {nets} nets, capacitance unit {unit} pF")
    return unit, nets


# Constraints of a mode
def check_sdc(path, clocks):
    text = read_text(path)
    for clock in clocks:
        if not re.search(rf"^create_clock\b.*\[get_ports \{{?{clock}\}}?\]", text, re.M):
            fault(f"{path.name}: no create_clock on port {clock}")
    if re.search(r"^\s*source\b", text, re.M):
        fault(f"{path.name}: sources another file")
    delays = len(re.findall(r"^set_(?:input|output)_delay\b", text, re.M))
    print(f"check_views: {path.name}: {delays} port delays")


def role(corner):
    return next((index for index, name in enumerate(ROLE_ORDER) if corner.startswith(name)), None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("views")
    options = parser.parse_args()
    views = Path(options.views)
    top = options.top

    design = json.loads(read_text(Path(options.design)))
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    resets = [entry["port"] for entry in [design.get("reset")] + design.get("more_resets", []) if entry]
    if not clocks:
        fail_now(f"no clock in {options.design}")
    ports = rtl_ports(options.rtl, top)
    die = die_size(options.def_file)
    print(f"check_views: {top} has {len(ports)} port bits, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    # Layout and netlist
    gds = views / f"{top}.gds"
    if not gds.is_file() or gds.stat().st_size == 0:
        fault(f"{gds.name} is missing or empty")
    if not re.search(rf"^\s*module\s+{top}\b", read_text(views / f"{top}.v"), re.M):
        fault(f"{top}.v has no module {top}")

    # Pins and abstract
    pins = check_pins(views / f"{top}_pins.txt", ports, die)
    check_lef(views / f"{top}.lef", top, ports, die, pins)

    # Timing models and parasitics at each corner
    delays, units, nets = {}, {}, {}
    for corner in options.corners:
        delays[corner] = check_liberty(views / f"{top}_{corner}.lib", top, corner, ports, clocks, resets)
        units[corner], nets[corner] = check_spef(views / f"{top}_{corner}.spef", top)
    if len(set(nets.values())) > 1:
        fault(f"the SPEF files hold different numbers of nets: {nets}")

    # Compare the corners: slower ones must be slower in every clock-to-output
    # arc, at the interface's load, and carry more capacitance
    ranked = sorted((corner for corner in options.corners if role(corner) is not None), key=role)
    for slower, faster in zip(ranked, ranked[1:]):
        if not units[slower] or not units[faster] or units[slower] <= units[faster]:
            fault(f"capacitance unit of {slower} ({units[slower]}) is not above that of {faster} ({units[faster]})")
        common = sorted(set(delays[slower]) & set(delays[faster]))
        if not common:
            fault(f"no clock-to-output arc to compare between {slower} and {faster}")
        inverted = [name for name in common if delays[slower][name] <= delays[faster][name]]
        for name in inverted[:5]:
            fault(f"{name}: clock-to-output {delays[slower][name]:.3f} ns at {slower} is not above "
                  f"{delays[faster][name]:.3f} ns at {faster}")
        if len(inverted) > 5:
            fault(f"{len(inverted) - 5} more outputs are not slower at {slower} than at {faster}")
        if common and not inverted:
            worst = max(common, key=lambda name: delays[faster][name] / delays[slower][name])
            print(f"check_views: {len(common)} outputs slower at {slower} than at {faster}, closest {worst} "
                  f"{delays[slower][worst]:.3f} ns against {delays[faster][worst]:.3f} ns")

    # Constraints of each mode, and the models' copies without drivers
    for mode in options.modes:
        check_sdc(views / f"{top}_{mode}.sdc", clocks)
    copies = sorted((views / "model").glob("*.sdc"))
    if not copies:
        fault("no constraints of the timing models in model/")
    for copy in copies:
        if re.search(r"^\s*set_driving_cell\b", read_text(copy), re.M):
            fault(f"model/{copy.name} still sets a driving cell")

    if faults:
        fail_now(f"{len(faults)} faults in the views in {views}")
    print(f"check_views: PASS {views}")


if __name__ == "__main__":
    main()
