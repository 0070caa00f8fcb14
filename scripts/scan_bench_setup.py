#!/usr/bin/env python3
# Scan testbench set-up from a netlist and its chain order

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
MEMORY = re.compile(r"^RM_IHPSG13_\w+$")
MEMORY_ENABLES = ("A_MEN", "A_WEN", "A_REN")
FLOP_OUTPUTS = ("Q", "Q_N")


def plain_name(name):
    return name.lstrip("\\").replace("/", ".")


def bare_net(net):
    return re.sub(r"\[[0-9]+\]$", "", net.strip())


def read_netlist(path):
    flops = {}
    memories = []
    tie_nets = set()
    ports = set()
    loads = defaultdict(int)
    with open(path) as netlist:
        statements = netlist.read().split(";")
    for statement in statements:
        match = PORT.match(statement)
        if match:
            ports.add(match.group(1))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) == "module":
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for net in pins.values():
            if net:
                loads[net] += 1
        if SCAN_FLOP.match(master):
            flops[plain_name(name)] = pins
        elif MEMORY.match(master):
            memories.append(name)
        elif TIE_CELL.match(master):
            tie_nets.update(net for net in pins.values() if net)
    return flops, memories, tie_nets, ports, loads


# A spare flop is in use once an input leaves the tie cells or its output
# has a load
def spare_in_use(pins, tie_nets, ports, loads):
    for pin, net in pins.items():
        if not net:
            continue
        if pin in FLOP_OUTPUTS:
            if loads[net] > 1 or bare_net(net) in ports:
                return True
        elif net not in tie_nets:
            return True
    return False


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"scan_setup: {path}:{number}: expected 'chain position flop'")
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            if position != len(chains[chain]):
                sys.exit(f"scan_setup: {path}:{number}: position {position} of chain {chain} out of order")
            chains[chain].append(flop)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan testbench's chain lengths and memory enables.")
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    netlist_flops, memories, tie_nets, ports, loads = read_netlist(args.netlist)
    spares = {flop for flop in netlist_flops if flop.startswith(args.spare_prefix)}
    unused = {flop for flop in spares if not spare_in_use(netlist_flops[flop], tie_nets, ports, loads)}
    flops = set(netlist_flops) - unused
    print(f"scan_setup: {len(unused)} unused spare flops left off the chains, {len(spares - unused)} in use kept on them")
    for flop in sorted(spares - unused):
        print(f"scan_setup: spare flop {flop} is in use")
    chains = read_chains(args.order)
    print(f"scan_setup: {len(flops)} scan flops and {len(memories)} memories in {args.netlist}")

    # Compare the chain order with the netlist's scan flops
    faults = 0
    if sorted(chains) != list(range(args.chains)):
        print(f"scan_setup: chains {sorted(chains)} in the order file, expected 0 to {args.chains - 1}")
        faults += 1
    listed = [flop for chain in chains.values() for flop in chain]
    for flop in sorted(set(listed) - flops)[:10]:
        print(f"scan_setup: {flop} is in the order file but not a scan flop of the netlist")
    for flop in sorted(flops - set(listed))[:10]:
        print(f"scan_setup: {flop} is a scan flop of the netlist but on no chain")
    if set(listed) != flops or len(listed) != len(set(listed)):
        faults += 1
    if not memories:
        print("scan_setup: no memory found in the netlist")
        faults += 1
    if faults:
        sys.exit(1)

    # Write the lengths as plusargs
    with open(args.plusargs, "w") as output:
        for chain in sorted(chains):
            output.write(f"+scan_length_{chain}={len(chains[chain])}\n")
            print(f"scan_setup: chain {chain} has {len(chains[chain])} flops")

    # Write the memory enables as hierarchical references into the netlist
    with open(args.include, "w") as output:
        output.write(f"localparam int MEMORIES = {len(memories)};\n")
        output.write("logic [MEMORIES-1:0] memory_enables;\n")
        for index, memory in enumerate(memories):
            reference = memory + " " if memory.startswith("\\") else memory
            pins = " | ".join(f"u_dut.{reference}.{pin}" for pin in MEMORY_ENABLES)
            output.write(f"assign memory_enables[{index}] = {pins};\n")


if __name__ == "__main__":
    main()
