#!/usr/bin/env python3
"""Scan chains of the final netlist, traced from scan_in to scan_out, held to the flow's report and to the 5% balance."""
import argparse
import re
from collections import deque

import netlist

SCAN_FLOP = re.compile(r"^SDF")
PASS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def read_report(path):
    chains = {}
    current = None
    try:
        stream = open(path)
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$", line.strip())
            if match:
                current = int(match.group(1))
                chains[current] = {"length": int(match.group(4)), "flops": []}
                continue
            if current is None or not line.startswith("  "):
                netlist.fail(f"{path}:{number}: cannot parse: {line.rstrip()}")
            # the report escapes brackets as the layout database does
            chains[current]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            netlist.fail(f"{path}: chain {chain} says {entry['length']} flops and lists {len(entry['flops'])}")
    if not chains:
        netlist.fail(f"{path}: no chains")
    return chains


def next_stage(design, outputs, net, chain):
    """From a net, through buffers and inverters, to the one SI pin or scan_out port it reaches."""
    found = []
    queue = deque([(net, 0, 0)])
    seen = set()
    while queue:
        current, inversions, buffers = queue.popleft()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append((None, inversions, buffers))
        for instance, pin in design.loads.get(current, []):
            if instance is None:
                queue.append((pin, inversions, buffers))
                continue
            if SCAN_FLOP.match(instance.master) and pin == "SI":
                found.append((instance, inversions, buffers))
            elif PASS.match(instance.master):
                output = instance.pins.get(next(iter(outputs[instance.master])))
                if output:
                    queue.append((output, inversions + (1 if INVERTING.match(instance.master) else 0), buffers + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True, help="the flow's scan chain report")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="plusargs for the shift simulation")
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist)
    outputs = netlist.lef_outputs(arguments.lef)
    unknown = sorted({i.master for i in design.instances.values() if i.master not in outputs})
    if unknown:
        netlist.fail(f"cells without a LEF: {' '.join(unknown[:10])}")
    design.connectivity(lambda master: outputs[master])
    report = read_report(arguments.report)
    if sorted(report) != list(range(arguments.chains)):
        netlist.fail(f"the chain report has chains {sorted(report)}, expected 0 to {arguments.chains - 1}")

    scan_flops = {i.name for i in design.instances.values() if SCAN_FLOP.match(i.master)}
    on_chains = set()
    plusargs = []
    problems = []
    traced = []
    for chain in range(arguments.chains):
        port = f"scan_in[{chain}]"
        if port not in design.inputs or f"scan_out[{chain}]" not in design.outputs:
            netlist.fail(f"no port {port} or scan_out[{chain}]")
        flops = []
        inversions = 0
        buffers = 0
        net = port
        while True:
            found = next_stage(design, outputs, net, chain)
            if len(found) != 1:
                where = flops[-1] if flops else port
                names = ", ".join(f[0].name if f[0] else f"scan_out[{chain}]" for f in found) or "nothing"
                problems.append(f"chain {chain}: after {where} ({len(flops)} flops) the chain reaches {names}")
                break
            instance, inverted, passed = found[0]
            inversions += inverted
            buffers += passed
            if instance is None:
                break
            if instance.name in on_chains:
                problems.append(f"chain {chain}: {instance.name} is on a chain twice")
                break
            on_chains.add(instance.name)
            flops.append(instance.name)
            if instance.pins.get("SE") is None or instance.pins.get("CLK") is None:
                problems.append(f"chain {chain}: {instance.name} has no scan enable or clock")

            # The kit's scan flops have only QN, so each one inverts
            if instance.pins.get("QN"):
                net = instance.pins["QN"]
                inversions += 1
            elif instance.pins.get("Q"):
                net = instance.pins["Q"]
            else:
                problems.append(f"chain {chain}: {instance.name} drives nothing")
                break
        if flops != report[chain]["flops"]:
            if len(flops) != report[chain]["length"]:
                problems.append(f"chain {chain}: traced {len(flops)} flops, the report has {report[chain]['length']}")
            else:
                first = next(i for i, (a, b) in enumerate(zip(flops, report[chain]["flops"])) if a != b)
                problems.append(f"chain {chain}: flop {first} is {flops[first]}, the report has {report[chain]['flops'][first]}")
        traced.append(flops)
        # the shift simulation takes each chain's length and polarity
        invert = inversions % 2
        print(f"chain {chain:2d}: {len(flops)} flops, {buffers} buffers and inverters, {inversions} inversions, "
              f"scan_out {'inverted' if invert else 'true'}")
        plusargs.append(f"+chain_length_{chain}={len(flops)}")
        plusargs.append(f"+chain_invert_{chain}={invert}")

    # The specification's balance: chains within 5% of each other in length
    lengths = [len(entry) for entry in traced]
    if min(lengths) == 0 or max(lengths) > 1.05 * min(lengths):
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    print(f"chain lengths {min(lengths)} to {max(lengths)} flops")

    off = scan_flops - on_chains
    print(f"scan flops {len(scan_flops)}, on the chains {len(on_chains)}")
    for name in sorted(off)[:10]:
        print(f"  not on a chain: {name}")
    if off:
        problems.append(f"{len(off)} scan flops are on no chain")
    if problems:
        for problem in problems:
            print(problem)
        netlist.fail("the chains of the netlist are broken, unbalanced or differ from the flow's report")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
