#!/usr/bin/env python3
"""Crosses two scan chains of the final netlist: one flop of each takes its scan input from the other chain."""
import argparse
import re

from netlist_edit import Netlist, fail


def chain_flops(path, chain):
    flops = []
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            match = re.match(r"chain (\d+) ", line)
            if match:
                inside = int(match.group(1)) == chain
            elif inside and line.startswith("  "):
                flops.append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    if not flops:
        fail(f"no chain {chain} in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's scan chain report")
    parser.add_argument("--chains", type=int, nargs=2, default=[3, 4])
    parser.add_argument("--position", type=int, default=400)
    arguments = parser.parse_args()

    design = Netlist(arguments.netlist)
    first, second = (design[chain_flops(arguments.report, chain)[arguments.position]] for chain in arguments.chains)
    first_in, second_in = first.pins.get("SI"), second.pins.get("SI")
    if not first_in or not second_in:
        fail(f"{first.name} or {second.name} has no scan input")
    first.connect("SI", second_in)
    second.connect("SI", first_in)
    design.write()
    print(f"scan inputs of {first.name} (chain {arguments.chains[0]}) and {second.name} "
          f"(chain {arguments.chains[1]}) swapped")


if __name__ == "__main__":
    main()
