#!/usr/bin/env python3
# Final netlist check against the DEF

import argparse
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# Physical-only cells by LEF class; a cell without a signal pin counts too
PHYSICAL_CLASSES = {("CORE", "SPACER"): "fill", ("CORE", "WELLTAP"): "tap", ("ENDCAP", None): "end cap"}
SUPPLY_USES = {"POWER", "GROUND"}
SHOWN_FAULTS = 20
WITHDRAWN_CHECK = Path(__file__).resolve().parent / "check_withdrawn_macro.sh"

faults = Counter()


def fault(kind, text):
    faults[kind] += 1
    if faults[kind] <= SHOWN_FAULTS:
        print("check_view_netlist: FAULT", text)
    elif faults[kind] == SHOWN_FAULTS + 1:
        print(f"check_view_netlist: FAULT further faults of the kind '{kind}' are counted, not shown")


def fail_now(text):
    print("check_view_netlist: FAIL", text)
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail_now(f"{path} is missing or empty")
    return path.read_text(errors="replace")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


# Masters of the LEF files: class, and the use of each pin
def read_lef(files):
    masters = {}
    for file in files:
        macro = pin = None
        for line in read_text(file).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": None, "pins": {}}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1 and pin is None:
                pin = words[1]
                macro["pins"][pin] = "SIGNAL"
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and pin is None and words[1] == name:
                macro = None
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                words = [word for word in words[1:] if word != ";"]
                macro["class"] = (words[0], words[1] if len(words) > 1 else None)
            elif words[0] == "USE" and pin is not None and len(words) > 1:
                macro["pins"][pin] = words[1].rstrip(";")
        if macro is not None:
            fail_now(f"{file}: MACRO {name} has no END")
    if not masters:
        fail_now("no MACRO in the LEF files")
    return masters


def physical_kind(master):
    if master["class"] is not None:
        kind = PHYSICAL_CLASSES.get(master["class"]) or PHYSICAL_CLASSES.get((master["class"][0], None))
        if kind:
            return kind
    if all(use in SUPPLY_USES for use in master["pins"].values()):
        return "no signal pin"
    return None


def def_sections(text, path):
    sections = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not match:
            fail_now(f"{path}: no {name} section")
        sections[name] = (int(match.group(1)), match.group(2))
    return sections


# Statements of a DEF section, each from its "-" to its ";", as word lists.
# Routing is dropped at the first "+" outside parentheses, so that a net keeps
# only its connections.
def def_statements(body, keep_options=False):
    statements = []
    words = None
    depth = 0
    routed = False
    for line in body.splitlines():
        for word in line.split():
            if words is None:
                if word == "-":
                    words, depth, routed = [], 0, False
                continue
            if word == ";":
                statements.append(words)
                words = None
                continue
            if routed:
                continue
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == "+" and depth == 0 and not keep_options:
                routed = True
                continue
            words.append(word)
    if words is not None:
        fail_now("a DEF statement has no closing ;")
    return statements


def connections_of(words):
    pairs = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index)
            inside = [word for word in words[index + 1:end] if word != "+" and word != "SYNTHESIZED"]
            if len(inside) != 2:
                fail_now(f"net {words[0]}: cannot read the connection {' '.join(words[index:end + 1])}")
            pairs.append((unescape(inside[0]), unescape(inside[1])))
            index = end + 1
        else:
            index += 1
    return pairs


def read_def(path, masters):
    text = read_text(path)
    sections = def_sections(text, path)

    # Read the components
    components = {}
    for words in def_statements(sections["COMPONENTS"][1]):
        components[unescape(words[0])] = words[1]
    if len(components) != sections["COMPONENTS"][0]:
        fail_now(f"{path}: {len(components)} components read, the section declares {sections['COMPONENTS'][0]}")

    # Read the top pins with direction and use
    pins = {}
    for words in def_statements(sections["PINS"][1], keep_options=True):
        options = {words[index + 1]: words[index + 2] for index in range(len(words) - 2) if words[index] == "+"}
        pins[unescape(words[0])] = (options.get("DIRECTION", "INPUT"), options.get("USE", "SIGNAL"))

    # Read the signal connections; a port's net carries the port's name
    connections = {}
    nets = set()
    for words in def_statements(sections["NETS"][1]):
        net = unescape(words[0])
        nets.add(net)
        for instance, pin in connections_of(words):
            if instance == "PIN":
                if pin != net:
                    fail_now(f"{path}: net {net} carries port {pin} under another name, which the check cannot follow")
                continue
            connections[(instance, pin)] = net
    if len(nets) != sections["NETS"][0]:
        fail_now(f"{path}: {len(nets)} nets read, the section declares {sections['NETS'][0]}")

    # Resolve the supply connections, named or for every cell's pin (*)
    wildcards = {}
    for words in def_statements(sections["SPECIALNETS"][1]):
        net = unescape(words[0])
        for instance, pin in connections_of(words):
            if instance == "*":
                wildcards[pin] = net
            elif instance != "PIN":
                connections[(instance, pin)] = net
    for instance, master in components.items():
        for pin in masters.get(master, {"pins": {}})["pins"]:
            if pin in wildcards and (instance, pin) not in connections:
                connections[(instance, pin)] = wildcards[pin]
    return components, pins, nets, connections


# Verilog of one flat module as write_verilog gives it
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                   r"|([()\[\]{},;.:=#])|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = []
        text = read_text(path)
        for match in TOKEN.finditer(text):
            kind = match.lastindex
            if kind == 5:
                line = text.count("\n", 0, match.start()) + 1
                fail_now(f"{path}:{line}: cannot read {text[match.start():match.start() + 20]!r}")
            if kind:
                token = match.group(kind)
                self.tokens.append((kind, unescape(token[1:]) if kind == 1 else token, match.start()))
        self.text = text
        self.index = 0
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.connections = {}
        self.parse()

    def error(self, text):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        fail_now(f"{self.path}:{self.text.count(chr(10), 0, position) + 1}: {text}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        kind, token, _ = self.tokens[self.index]
        if expected is not None and token != expected:
            self.error(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def name(self):
        kind, token, _ = self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)
        if kind not in (1, 2):
            self.error(f"expected a name, found {token!r}")
        self.index += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, found {token!r}")
        return int(token)

    def bit_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, selected=None):
        span = selected or self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # A net expression as its bits, most significant first
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            found = self.expression()
            while self.peek() == ",":
                self.take(",")
                found += self.expression()
            self.take("}")
            return found
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == 3:
            return [self.take()]
        name = self.name()
        if self.peek() != "[":
            return self.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            return self.bits(name, (high, low))
        self.take("]")
        return [f"{name}[{high}]"]

    def parse(self):
        self.take("module")
        self.top = self.name()
        self.take("(")
        order = []
        while self.peek() != ")":
            order.append(self.name())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.name()
            if word in ("input", "output", "inout", "wire"):
                span = self.bit_range()
                names = [self.name()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                for name in names:
                    if span is not None:
                        self.ranges[name] = span
                    if word != "wire":
                        for bit in self.bits(name):
                            self.ports[bit] = word.upper()
            elif word == "assign":
                self.error("assign statements are not handled by this check")
            elif word == "module":
                self.error("a second module; the check takes a flat netlist")
            else:
                self.instance(word)
        self.take("endmodule")
        if self.index != len(self.tokens):
            self.error("text after endmodule")
        missing = [name for name in order if not any(bit == name or bit.startswith(name + "[") for bit in self.ports)]
        if missing:
            self.error(f"ports without a declaration: {' '.join(missing[:5])}")

    def instance(self, master):
        if self.peek() == "#":
            self.error("parameters on an instance of a cell")
        name = self.name()
        if name in self.instances:
            self.error(f"instance {name} is given twice")
        self.instances[name] = master
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            if pin in pins:
                self.error(f"pin {pin} of {name} is given twice")
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.connections[name] = pins


# Pin bits of a master: a bus pin of the LEF (A_DIN[0] ...) as one Verilog
# port, most significant bit first, as the memories' Liberty declares its
# buses downto
def lef_buses(master):
    buses = defaultdict(list)
    for pin in master["pins"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    return {name: [f"{name}[{bit}]" for bit in sorted(bits, reverse=True)] for name, bits in buses.items()}


def netlist_connections(netlist, masters, label):
    found = {}
    buses_of = {}
    for instance, pins in netlist.connections.items():
        master = masters.get(netlist.instances[instance])
        if master is None:
            fault("unknown master", f"{label}: {instance} is of {netlist.instances[instance]}, which no LEF defines")
            continue
        if netlist.instances[instance] not in buses_of:
            buses_of[netlist.instances[instance]] = lef_buses(master)
        buses = buses_of[netlist.instances[instance]]
        for pin, nets in pins.items():
            pin_bits = [pin] if pin in master["pins"] else buses.get(pin, [pin])
            if not nets:
                continue
            if len(pin_bits) != len(nets):
                fault("pin width", f"{label}: {instance}/{pin} has {len(nets)} bits, "
                                   f"{netlist.instances[instance]} has {len(pin_bits)}")
                continue
            for pin_bit, net in zip(pin_bits, nets):
                if pin_bit not in master["pins"]:
                    fault("unknown pin", f"{label}: {instance}/{pin_bit} is no pin of {netlist.instances[instance]}")
                    continue
                found[(instance, pin_bit)] = net
    return found


def compare(label, netlist, masters, components, physical, pins, connections, with_supplies):
    started = time.monotonic()

    # Compare the top ports and their directions
    expected_ports = {name: direction for name, (direction, use) in pins.items()
                      if with_supplies or use not in SUPPLY_USES}
    for name in sorted(set(expected_ports) | set(netlist.ports)):
        if name not in netlist.ports:
            fault("ports", f"{label}: port {name} of the DEF is missing")
        elif name not in expected_ports:
            what = "supply port" if name in pins else "port"
            fault("ports", f"{label}: {what} {name} is not expected in this netlist")
        elif netlist.ports[name] != expected_ports[name]:
            fault("ports", f"{label}: port {name} is {netlist.ports[name].lower()}, the DEF has "
                           f"{expected_ports[name].lower()}")

    # Compare the instances and their masters
    expected = {instance: master for instance, master in components.items()
                if with_supplies or instance not in physical}
    for instance in sorted(set(expected) | set(netlist.instances)):
        if instance not in netlist.instances:
            fault("missing instance", f"{label}: {instance} ({expected[instance]}) of the DEF is missing")
        elif instance not in expected:
            if instance in components:
                fault("physical cell", f"{label}: physical-only cell {instance} ({components[instance]}) is left in")
            else:
                fault("extra instance", f"{label}: {instance} ({netlist.instances[instance]}) is not in the DEF")
        elif netlist.instances[instance] != expected[instance]:
            fault("master", f"{label}: {instance} is {netlist.instances[instance]}, the DEF has {expected[instance]}")

    # Compare the connections, of supply pins in the power netlist only
    wanted = {}
    for (instance, pin), net in connections.items():
        if instance not in expected:
            continue
        supply = masters.get(components[instance], {"pins": {}})["pins"].get(pin) in SUPPLY_USES
        if with_supplies or not supply:
            wanted[(instance, pin)] = net
    found = netlist_connections(netlist, masters, label)
    supplies = 0
    for key in sorted(set(wanted) | set(found)):
        instance, pin = key
        master = masters.get(netlist.instances.get(instance) or components.get(instance), {"pins": {}})
        supply = master["pins"].get(pin) in SUPPLY_USES
        supplies += supply and key in found
        if key not in found:
            if instance in netlist.instances:
                fault("connection", f"{label}: {instance}/{pin} is unconnected, the DEF has net {wanted[key]}")
        elif key not in wanted:
            if instance not in expected:
                continue
            if supply and not with_supplies:
                fault("supply pin", f"{label}: {instance}/{pin} is a supply pin on {found[key]}")
            else:
                fault("connection", f"{label}: {instance}/{pin} is on net {found[key]}, the DEF leaves it unconnected")
        elif found[key] != wanted[key]:
            fault("connection", f"{label}: {instance}/{pin} is on net {found[key]}, the DEF has net {wanted[key]}")
    nets = len(set(found.values()))
    print(f"check_view_netlist: {label}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits, "
          f"{nets} nets, {len(set(wanted) | set(found))} connections compared ({supplies} to supplies) "
          f"in {time.monotonic() - started:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="netlist with supplies and every physical cell")
    parser.add_argument("--plain", help="netlist without supplies and physical-only cells")
    options = parser.parse_args()
    if not options.power and not options.plain:
        fail_now("no netlist given")
    started = time.monotonic()

    # Read the LEF and the DEF
    masters = read_lef(options.lef)
    print(f"check_view_netlist: {len(masters)} masters in {len(options.lef)} LEF files")
    components, pins, nets, connections = read_def(options.def_file, masters)
    unknown = sorted({master for master in components.values() if master not in masters})
    for master in unknown:
        fault("unknown master", f"DEF: master {master} is in no LEF file")
    print(f"check_view_netlist: {options.def_file}: {len(components)} components, {len(nets)} nets, "
          f"{len(pins)} pins, {len(connections)} connections")
    physical = {instance: physical_kind(masters[master]) for instance, master in components.items()
                if master in masters and physical_kind(masters[master])}
    kinds = Counter(physical.values())
    print(f"check_view_netlist: {len(physical)} physical-only components: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Compare each netlist
    for label, path, with_supplies in (("power", options.power, True), ("plain", options.plain, False)):
        if not path:
            continue
        netlist = Netlist(path)
        if netlist.top != options.top:
            fault("module", f"{label}: module is {netlist.top}, not {options.top}")
        compare(label, netlist, masters, components, physical, pins, connections, with_supplies)

        # Run the project's withdrawn macro check on it
        result = subprocess.run([str(WITHDRAWN_CHECK), path], capture_output=True, text=True)
        for line in (result.stdout + result.stderr).splitlines():
            print(line)
        if result.returncode != 0:
            fault("withdrawn macro", f"{label}: {path} fails the withdrawn macro check")

    if faults:
        fail_now(f"{sum(faults.values())} faults in {', '.join(filter(None, [options.power, options.plain]))} "
                 f"({time.monotonic() - started:.1f} s)")
    print(f"check_view_netlist: PASS {', '.join(filter(None, [options.power, options.plain]))} "
          f"({time.monotonic() - started:.1f} s)")


if __name__ == "__main__":
    main()
