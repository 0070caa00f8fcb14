#!/usr/bin/env python3
# Logic of a metal-only ECO

import argparse
import random
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)


# Read pin directions and functions of the cell library
def read_liberty(path):
    text = Path(path).read_text()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[(:]', body))
        pins = {}
        matches = list(re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for number, match in enumerate(matches):
            stop = matches[number + 1].start() if number + 1 < len(matches) else len(body)
            pin_body = body[match.end():stop]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[match.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[name] = (pins, sequential)
    if not cells:
        raise SystemExit(f"eco_logic: no cells in {path}")
    return cells


# Cell library and the libraries of the macros that the netlists use
def kit_libraries(kit, corner, netlists):
    text = Path(kit).read_text()
    cell = re.search(rf"^set kit_cell_lib\({corner}\) (\S+)", text, re.M)
    memories = re.search(rf"^set kit_memory_lib\({corner}\) \{{([^}}]*)\}}", text, re.M)
    if not cell or not memories:
        raise SystemExit(f"eco_logic: no {corner} libraries in {kit}")
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(RM_\w+)\s", Path(netlist).read_text(), re.M))
    paths = [cell.group(1)]
    for path in memories.group(1).split():
        if any(Path(path).name.startswith(f"{name}_") for name in used):
            paths.append(path)
    print(f"eco_logic: libraries {' '.join(Path(path).name for path in paths)}")
    return paths


def compile_function(function):
    expression = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
    if function == "0":
        return [], lambda values, mask: 0
    if function == "1":
        return [], lambda values, mask: mask
    code = compile(expression, function, "eval")
    return names, lambda values, mask: eval(code, {}, values) & mask


class Netlist:
    """A flat gate-level netlist with its drivers and loads."""

    def __init__(self, path, cells, spare_prefix="spare_"):
        self.path = path
        self.spare_prefix = spare_prefix
        self.cells = cells
        text = Path(path).read_text()
        self.outputs = set()
        self.inputs = set()
        for kind, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
                    if high else [name]
                (self.outputs if kind == "output" else self.inputs).update(bits)
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", body):
                connections[pin] = net.strip()
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", body, re.S):
                bits = [net.strip() for net in re.findall(r"\\\S+\s|[^,\s]+", nets)]
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            self.instances[name.lstrip("\\")] = (master, connections)
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.instances.items():
            pins = cells.get(master, ({}, True))[0]
            for pin, net in connections.items():
                if not net:
                    continue
                if pins.get(re.sub(r"\[\d+\]$", "", pin), (None, None))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
        print(f"eco_logic: {path}: {len(self.instances)} instances, {len(self.driver)} driven nets")

    def is_sequential(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master][1]

    # Registers by their RTL name, with the net on the output. A spare flop
    # takes the name of the net that it drives.
    def registers(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            if master in self.cells and self.cells[master][1] and "Q" in connections and "GATE" not in connections:
                register = re.sub(r"\$_.*$", "", name)
                if register.startswith(self.spare_prefix):
                    register = connections["Q"].lstrip("\\")
                found[register] = (name, connections["Q"])
        return found

    def pin_net(self, pin):
        instance, name = pin.rsplit("/", 1)
        connections = self.instances[instance][1]
        return connections[name]

    # An input pin that a chain of buffers alone drives, taken ahead of
    # them, so that a change there leaves the buffers' wires as they are
    def ahead_of_buffers(self, pin):
        while True:
            net = self.pin_net(pin)
            if net not in self.driver or len(self.loads.get(net, [])) != 1:
                return pin
            instance, _ = self.driver[net]
            if not re.fullmatch(r"sg13g2_buf_\d+", self.instances[instance][0]):
                return pin
            pin = f"{instance}/A"


class Evaluator:
    """Values of nets for a set of patterns, held as the bits of integers."""

    def __init__(self, netlist, values, mask):
        self.netlist = netlist
        self.values = dict(values)
        self.mask = mask
        self.compiled = {}

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        result = None
        if net in self.netlist.driver:
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.instances[name]
            if not self.netlist.is_sequential(name):
                function = self.netlist.cells[master][0].get(pin, (None, None))[1]
                if function is not None:
                    key = (master, pin)
                    if key not in self.compiled:
                        self.compiled[key] = compile_function(function)
                    names, evaluate = self.compiled[key]
                    inputs = {}
                    for input_pin in names:
                        value = self(connections.get(input_pin, ""))
                        if value is None:
                            inputs = None
                            break
                        inputs[input_pin] = value
                    if inputs is not None:
                        result = evaluate(inputs, self.mask)
        elif net in self.netlist.assigns:
            result = self(self.netlist.assigns[net])
        elif re.fullmatch(r"1'b[01]", net):
            result = self.mask if net.endswith("1") else 0
        self.values[net] = result
        return result


# Points whose function the change may alter: register inputs, clock gate
# enables, output ports and macro inputs
def points(netlist):
    found = {}
    for register, (name, _) in netlist.registers().items():
        found[f"register {register}"] = netlist.instances[name][1].get("D", "")
    for name, (master, connections) in netlist.instances.items():
        if "GATE" in connections and "GCLK" in connections:
            found[f"clock gate {name}"] = connections["GATE"]
        elif master.startswith("RM_"):
            for pin, net in connections.items():
                if netlist.cells[master][0].get(re.sub(r"\[\d+\]$", "", pin), ("",))[0] == "input" and not pin.startswith("A_CLK"):
                    found[f"macro {name}/{pin}"] = net
    for port in netlist.outputs:
        found[f"output {port}"] = port
    return found


# Free values: registers, macro outputs and input ports, shared by name
def free_values(netlist, patterns, seed, scan_off):
    mask = (1 << patterns) - 1
    values = {}
    for register, (name, net) in netlist.registers().items():
        values[net] = random.Random(f"{seed} register {register}").getrandbits(patterns)
    for name, (master, connections) in netlist.instances.items():
        if master.startswith("RM_"):
            for pin, net in connections.items():
                if netlist.cells[master][0].get(re.sub(r"\[\d+\]$", "", pin), ("",))[0] == "output":
                    values[net] = random.Random(f"{seed} macro {name}/{pin}").getrandbits(patterns)
    for port in netlist.inputs:
        values[port] = random.Random(f"{seed} input {port}").getrandbits(patterns)
    for port in scan_off:
        values[port] = 0
    return values, mask


def compare(released, reference, patterns, seed, scan_off):
    released_points = points(released)
    reference_points = points(reference)
    values_released, mask = free_values(released, patterns, seed, scan_off)
    values_reference, _ = free_values(reference, patterns, seed, scan_off)
    evaluate_released = Evaluator(released, values_released, mask)
    evaluate_reference = Evaluator(reference, values_reference, mask)
    differences = []
    for point in sorted(set(released_points) | set(reference_points)):
        if point not in released_points:
            differences.append((point, "only in the reference"))
            continue
        if point not in reference_points:
            differences.append((point, "only in the released netlist"))
            continue
        old = evaluate_released(released_points[point])
        new = evaluate_reference(reference_points[point])
        if old is None or new is None:
            differences.append((point, "not evaluated"))
        elif old != new:
            differences.append((point, f"differs in {bin(old ^ new).count('1')} of {patterns} patterns"))
    compared = len(set(released_points) & set(reference_points))
    return differences, compared


# Read the gate-level patch
def read_patch(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if line:
            entries.append((number, line.split(None, 2)))
    return entries


def resolve(netlist, patch_path, output):
    registers = netlist.registers()
    vectors = {}
    signals = {}
    queries = []
    lines = []
    for number, words in read_patch(patch_path):
        kind = words[0]
        if kind == "register":
            name, rtl = words[1], words[2]
            match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", rtl)
            bits = [f"{match.group(1)}[{bit}]" for bit in range(int(match.group(3)), int(match.group(2)) + 1)] \
                if match else [rtl]
            for bit in bits:
                if bit not in registers:
                    raise SystemExit(f"eco_logic: {patch_path}:{number}: no register {bit}")
            vectors[name] = [registers[bit][1] for bit in bits]
            signals[name] = vectors[name][0] if len(bits) == 1 else None
        elif kind == "pin":
            pin = words[2] if words[2].endswith("/Q") else netlist.ahead_of_buffers(words[2])
            signals[words[1]] = netlist.pin_net(pin)
            print(f"eco_logic: {words[1]} is net {signals[words[1]]} on pin {pin}")
        elif kind == "net":
            queries.append((number, words[1], words[2]))
        else:
            lines.append((number, words))

    # Find each net by its function over the registers that it names
    for number, name, expression in queries:
        used = [vector for vector in vectors if re.search(rf"\b{vector}\b", expression)]
        variables = [net for vector in used for net in vectors[vector]]
        patterns = 1 << len(variables)
        values = {}
        for index, net in enumerate(variables):
            values[net] = sum(1 << pattern for pattern in range(patterns) if (pattern >> index) & 1)
        target = 0
        for pattern in range(patterns):
            scope = {}
            position = 0
            for vector in used:
                width = len(vectors[vector])
                scope[vector] = (pattern >> position) & ((1 << width) - 1)
                position += width
            if eval(expression, {}, scope):
                target |= 1 << pattern
        evaluate = Evaluator(netlist, values, (1 << patterns) - 1)
        matches = [net for net in netlist.driver if evaluate(net) == target]
        if not matches:
            raise SystemExit(f"eco_logic: {patch_path}:{number}: no net of the released netlist is {expression}")
        # Take the net that the logic itself drives, ahead of repair buffers
        matches.sort(key=lambda net: (netlist.instances[netlist.driver[net][0]][0].startswith("sg13g2_buf"), net))
        signals[name] = matches[0]
        print(f"eco_logic: {name} = {expression}: net {matches[0]} of {len(matches)} ({' '.join(matches[:4])})")

    # Write the edits with the nets of the released netlist
    with open(output, "w") as channel:
        channel.write(f"# Edits resolved from {patch_path} on {netlist.path}\n")
        for number, words in lines:
            kind = words[0]
            rest = words[1:]
            if kind in ("gate", "flop"):
                name = rest[0]
                master, *connections = rest[1].split()
                pairs = []
                for connection in connections:
                    pin, signal = connection.split("=")
                    if signal in signals:
                        pairs += [pin, f"net:{signals[signal]}"]
                    elif signal == "low":
                        pairs += [pin, "tie"]
                    else:
                        pairs += [pin, f"new:{signal}"]
                channel.write(f"{kind} {name} {master} {{{' '.join(pairs)}}}\n")
            elif kind == "rewire":
                target, source = rest[0], rest[1].split()[0]
                new = f"new:{source}" if source not in signals else f"net:{signals[source]}"
                if "/" in target:
                    ahead = netlist.ahead_of_buffers(target)
                    if ahead != target:
                        print(f"eco_logic: {target} is rewired at {ahead}, ahead of its buffers")
                    channel.write(f"rewire {{{ahead}}} {new}\n")
                    continue
                output_signal, input_signal = target.split(".")
                driven = signals[output_signal]
                instance, _ = netlist.driver[driven]
                pins = [pin for pin, net in netlist.instances[instance][1].items() if net == signals[input_signal]]
                if len(pins) != 1:
                    raise SystemExit(f"eco_logic: {patch_path}:{number}: {instance} has {len(pins)} pins on {input_signal}")
                channel.write(f"rewire {{{instance}/{pins[0]}}} {new}\n")
            else:
                raise SystemExit(f"eco_logic: {patch_path}:{number}: unknown entry {kind}")
    print(f"eco_logic: wrote {output}")


def main():
    parser = argparse.ArgumentParser(description="Logic difference, patch resolution and patch check of an ECO.")
    parser.add_argument("command", choices=["difference", "resolve"])
    parser.add_argument("--kit", required=True, help="kit list of the flow's set-up")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--reference", help="netlist synthesized from the changed RTL")
    parser.add_argument("--patch", help="gate-level patch on spare cells")
    parser.add_argument("--output", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 17)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--scan-off", nargs="*", default=["scan_en", "test_mode"])
    parser.add_argument("--expect", help="file of the points that must differ, one a line")
    args = parser.parse_args()

    cells = {}
    for path in kit_libraries(args.kit, args.corner, [args.released] + ([args.reference] if args.reference else [])):
        cells.update(read_liberty(path))
    released = Netlist(args.released, cells)
    if args.command == "resolve":
        resolve(released, args.patch, args.output)
        return

    reference = Netlist(args.reference, cells)
    differences, compared = compare(released, reference, args.patterns, args.seed, args.scan_off)
    with open(args.output, "w") as channel:
        channel.write(f"# Points of {args.reference} that differ from {args.released}\n")
        channel.write(f"# {compared} points compared over {args.patterns} random patterns, scan inputs at 0\n")
        for point, how in differences:
            channel.write(f"{point}: {how}\n")
    print(f"eco_logic: {compared} points compared, {len(differences)} differ; list in {args.output}")
    if args.expect:
        expected = {line.strip() for line in Path(args.expect).read_text().splitlines()
                    if line.strip() and not line.startswith("#")}
        found = {point for point, _ in differences}
        for point in sorted(expected - found):
            print(f"eco_logic: FAIL expected to differ but equal: {point}")
        for point in sorted(found - expected):
            print(f"eco_logic: FAIL differs but not expected: {point}")
        if expected != found:
            sys.exit(1)
        print("eco_logic: PASS the points that differ are the expected ones")


if __name__ == "__main__":
    main()
