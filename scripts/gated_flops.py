#!/usr/bin/env python3
"""Share of flip-flops clocked through a clock gate in the final netlist."""
import argparse
import re
from collections import Counter, deque

import netlist

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_PORTS = ["clk", "reg_clk"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-pct", type=float, required=True)
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist)
    outputs = netlist.lef_outputs(arguments.lef)
    unknown = sorted({i.master for i in design.instances.values() if i.master not in outputs})
    if unknown:
        netlist.fail(f"cells without a LEF: {' '.join(unknown[:10])}")
    design.connectivity(lambda master: outputs[master])

    for port in CLOCK_PORTS:
        if port not in design.inputs:
            netlist.fail(f"no clock port {port} in {arguments.netlist}")

    # Walk every clock net from the ports. A state is (net, gated): a cell on
    # the clock path passes the clock on, and a clock gate marks it gated. A
    # flop counts as gated only if every path to its clock pin has a gate.
    seen = set()
    queue = deque((port, False) for port in CLOCK_PORTS)
    clocked = {}
    passed = Counter()
    while queue:
        net, gated = queue.popleft()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                queue.append((pin, gated))
                continue
            master = instance.master
            if FLOP.match(master) or LATCH.match(master):
                if pin == "CLK":
                    clocked[instance.name] = clocked.get(instance.name, True) and gated
                continue
            if master not in outputs or not outputs[master] or not netlist.vt_of(master):
                continue
            if GATE.match(master):
                if pin != "CLK":
                    continue
                passed[master] += 1
                for output in outputs[master]:
                    if instance.pins.get(output):
                        queue.append((instance.pins[output], True))
                continue
            passed[master] += 1
            for output in outputs[master]:
                if instance.pins.get(output):
                    queue.append((instance.pins[output], gated))

    flops = [i for i in design.instances.values() if FLOP.match(i.master)]
    latches = [i for i in design.instances.values() if LATCH.match(i.master)]
    if not flops:
        netlist.fail("no flip-flops in the netlist")
    gated = [i for i in flops if clocked.get(i.name)]
    free = [i for i in flops if i.name in clocked and not clocked[i.name]]
    unreached = [i for i in flops if i.name not in clocked]
    share = 100.0 * len(gated) / len(flops)

    gates = sum(1 for i in design.instances.values() if GATE.match(i.master))
    logic = Counter({m: c for m, c in passed.items() if not (GATE.match(m) or BUFFER.match(m))})
    print(f"clock gates {gates}, cells passed on the clock paths {sum(passed.values())}")
    if logic:
        print("logic cells on the clock paths: " + ", ".join(f"{m} {c}" for m, c in sorted(logic.items())))
    print(f"flops {len(flops)}: gated {len(gated)}, on a free clock {len(free)}, not reached from {' or '.join(CLOCK_PORTS)} {len(unreached)}")
    if latches:
        print(f"latches {len(latches)} (not counted)")
    for instance in free[:12]:
        print(f"  free: {instance.name} ({instance.master})")
    if len(free) > 12:
        print(f"  ... {len(free) - 12} more")
    for instance in unreached[:12]:
        print(f"  not reached: {instance.name} ({instance.master})")
    print(f"FIGURE gated_flops_pct {share:.2f}")
    if unreached:
        netlist.fail(f"{len(unreached)} flops are not reached from a clock port")
    if share < arguments.min_pct:
        netlist.fail(f"gated flops {share:.2f}% below the specification's {arguments.min_pct}%")
    print(f"PASS: gated flops {share:.2f}% (at least {arguments.min_pct}%)")


if __name__ == "__main__":
    main()
