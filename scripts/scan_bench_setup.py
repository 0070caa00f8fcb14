#!/usr/bin/env python3
# Scan testbench set-up from a netlist and its chain order

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")
MEMORY = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
MEMORY_ENABLES = ("A_MEN", "A_WEN", "A_REN")


def plain_name(name):
    return name.lstrip("\\").replace("/", ".")


def read_netlist(path):
    flops = set()
    memories = []
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(plain_name(match.group(2)))
                continue
            match = MEMORY.match(line)
            if match:
                memories.append(match.group(2))
    return flops, memories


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

    flops, memories = read_netlist(args.netlist)
    spares = {flop for flop in flops if flop.startswith(args.spare_prefix)}
    flops -= spares
    print(f"scan_setup: {len(spares)} spare flops left off the chains")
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
