#!/usr/bin/env python3
"""Moves a run of flops from one scan chain of the final netlist into another, and the flow's report with it.

Both chains stay whole and the report matches the netlist, so only the chains'
balance is wrong, as after a stitch that filled its chains unevenly.
"""
import argparse
import re

from netlist_edit import Netlist, fail


def read_report(path):
    chains = {}
    order = []
    current = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            match = re.match(r"chain (\d+) (scan_in\[\d+\]) (scan_out\[\d+\]) length (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"ports": (match.group(2), match.group(3)), "flops": []}
                order.append(current)
            elif current is not None and line.startswith("  "):
                chains[current]["flops"].append(line.strip())
            elif line.strip():
                fail(f"{path}: cannot parse: {line.rstrip()}")
    if not chains:
        fail(f"no chains in {path}")
    return chains, order


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="the flow's scan chain report")
    parser.add_argument("--chains", type=int, nargs=2, default=[5, 6], help="from and to")
    parser.add_argument("--start", type=int, default=100, help="first flop moved")
    parser.add_argument("--count", type=int, default=60, help="flops moved")
    parser.add_argument("--before", type=int, default=200, help="their place in the other chain")
    arguments = parser.parse_args()

    chains, order = read_report(arguments.report)
    source, target = arguments.chains
    if source not in chains or target not in chains:
        fail(f"no chain {source} or {target} in {arguments.report}")
    moved = chains[source]["flops"][arguments.start:arguments.start + arguments.count]
    if len(moved) != arguments.count or arguments.start + arguments.count >= len(chains[source]["flops"]):
        fail(f"chain {source} has too few flops for the move")
    if arguments.before >= len(chains[target]["flops"]):
        fail(f"chain {target} has too few flops")

    design = Netlist(arguments.netlist)
    first = design[plain(moved[0])]
    after = design[plain(chains[source]["flops"][arguments.start + arguments.count])]
    place = design[plain(chains[target]["flops"][arguments.before])]
    into_first, into_after, into_place = (cell.pins.get("SI") for cell in (first, after, place))
    if not into_first or not into_after or not into_place:
        fail("a flop of the move has no scan input")
    after.connect("SI", into_first)
    first.connect("SI", into_place)
    place.connect("SI", into_after)
    design.write()

    del chains[source]["flops"][arguments.start:arguments.start + arguments.count]
    chains[target]["flops"][arguments.before:arguments.before] = moved
    with open(arguments.report, "w") as stream:
        for chain in order:
            scan_in, scan_out = chains[chain]["ports"]
            stream.write(f"chain {chain} {scan_in} {scan_out} length {len(chains[chain]['flops'])}\n")
            for flop in chains[chain]["flops"]:
                stream.write(f"  {flop}\n")
    print(f"{arguments.count} flops moved from chain {source} to chain {target}: "
          f"lengths {len(chains[source]['flops'])} and {len(chains[target]['flops'])}")


if __name__ == "__main__":
    main()
