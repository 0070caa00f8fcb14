#!/usr/bin/env python3
# Reference netlist of the functional ECO

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def plain_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def read_instances(text):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        yield match, match.group(2), plain_name(match.group(3)), pins


def main():
    parser = argparse.ArgumentParser(description="Reference netlist of the functional ECO")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--released", required=True, help="final netlist of the released layout")
    parser.add_argument("--order", required=True, help="scan order of the released layout")
    parser.add_argument("--settings", required=True, help="flow settings that pair plain and scan flops")
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-registers", required=True, help="list of the new registers and their clock nets")
    args = parser.parse_args()

    with open(args.settings) as handle:
        pairs = re.search(r"^set scan_flop_pairs \{(.*?)\}", handle.read(), re.S | re.M)
    if not pairs:
        sys.exit(f"eco_reference: no scan_flop_pairs in {args.settings}")
    words = pairs.group(1).split()
    twins = dict(zip(words[0::2], words[1::2]))
    scan_masters = set(twins.values())

    # Read the released scan flops and their chains
    released = {}
    with open(args.released) as handle:
        for _, master, name, _ in read_instances(handle.read()):
            if master in scan_masters:
                released[name] = master
    chains = {}
    with open(args.order) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"eco_reference: unparsed scan order line: {line.rstrip()}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    order = {}
    for chain, cells in chains.items():
        cells.sort()
        if [position for position, _ in cells] != list(range(len(cells))):
            sys.exit(f"eco_reference: chain {chain} has gaps in its positions")
        for position, name in cells:
            order[name] = (chain, position)
    print(f"eco_reference: {len(released)} scan flops released in {len(chains)} chains of "
          f"{', '.join(str(len(chains[k])) for k in sorted(chains))} flops")

    # Read the new netlist and find each register's output net. Each register
    # of a released chain becomes the scan flop that the layout holds, stitched
    # in the released order, and each chain ends on its scan_out gate, so that
    # the netlist patch sees only the functional change. New registers stay
    # plain flops, which the layout stage swaps and stitches.
    with open(args.synth) as handle:
        text = handle.read()
    registers = {}
    q_net = {}
    ties = {}
    for match, master, name, pins in read_instances(text):
        if master in twins:
            registers[name] = (match, master, pins)
            q_net[name] = pins.get("Q", "")
        elif master == "sg13g2_tielo":
            ties[pins.get("L_LO", "").strip()] = match
    missing = sorted(set(order) - set(registers))
    if missing:
        sys.exit(f"eco_reference: {len(missing)} released scan flops are not registers of the new netlist, "
                 f"such as {missing[0]}")

    # Swap and stitch the released registers, keep the new ones plain
    edits = []
    new_registers = []
    extra_wires = []
    wire_index = 0
    for name, (match, master, pins) in registers.items():
        if name not in order:
            print(f"eco_reference: new register {name} ({master}) stays a plain flop")
            new_registers.append(f"{name} {pins.get('CLK', '').strip()}")
            continue
        chain, position = order[name]
        if position == 0:
            scan_data = f"scan_in[{chain}]"
        else:
            previous = chains[chain][position - 1][1]
            scan_data = q_net[previous]
            if not scan_data:
                wire_index += 1
                scan_data = f"eco_scan_net_{wire_index}"
                extra_wires.append(scan_data)
                q_net[previous] = scan_data
        edits.append((name, released[name], scan_data))
    by_name = {name: (master, scan_data) for name, master, scan_data in edits}

    # Give registers with a new output net that net, then rewrite them
    def rewrite(match):
        indent, master, raw_name, body = match.groups()
        name = plain_name(raw_name)
        if master in twins and name in by_name:
            scan_master, scan_data = by_name[name]
            pins = dict(PIN.findall(body))
            pins["Q"] = q_net[name]
            pins["SCD"] = scan_data
            pins["SCE"] = "scan_en"
            connections = ",\n".join(f"{indent}  .{pin}({net}{' ' if net.startswith(chr(92)) else ''})"
                                      for pin, net in pins.items())
            return f"{indent}{scan_master} {raw_name}(\n{connections}\n{indent});"
        if master == "sg13g2_tielo":
            pins = dict(PIN.findall(body))
            if re.fullmatch(r"scan_out\[\d+\]", pins.get("L_LO", "").strip()):
                return ""
        return match.group(0)

    text = INSTANCE.sub(rewrite, text)

    # End each chain on a gate with scan_en, as the released layout does
    gates = []
    for chain in sorted(chains):
        last = chains[chain][-1][1]
        port = f"scan_out[{chain}]"
        if port not in ties:
            sys.exit(f"eco_reference: {port} is not tied low in the new netlist")
        gates.append(f"  sg13g2_and2_1 scan_out_gate_{chain} (\n    .A({q_net[last]} ),\n    .B(scan_en),\n    .X({port})\n  );")
    declarations = "".join(f"  wire {wire};\n" for wire in extra_wires)
    end = text.rindex("endmodule")
    text = text[:end] + declarations + "\n".join(gates) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.new_registers, "w") as handle:
        handle.write("".join(line + "\n" for line in new_registers))
    print(f"eco_reference: {len(edits)} registers swapped and stitched, {len(registers) - len(edits)} left plain, "
          f"{len(gates)} chain ends gated, written to {args.out}")


if __name__ == "__main__":
    main()
