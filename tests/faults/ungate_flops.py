#!/usr/bin/env python3
"""Takes registers off their clock gates in the final netlist, each with a hold mux in its place."""
import argparse
import re

from netlist_edit import Netlist, fail

FLOP = re.compile(r"^(DFF|SDF)")
GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|HB)")


def gates_above(drivers, flop):
    """The clock gates above a flop, nearest first, and the clock net in front of the last one."""
    gates = []
    net = flop.pins.get("CLK")
    root = net
    for _ in range(64):
        driver = drivers.get(net)
        if driver is not None and GATE.match(driver.master):
            gates.append(driver)
            net = root = driver.pins["CLK"]
        elif driver is not None and CLOCK_BUFFER.match(driver.master):
            net = driver.pins["A"]
        else:
            return gates, root
    fail(f"no root clock found for {flop.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    scope = parser.add_mutually_exclusive_group(required=True)
    scope.add_argument("--unit", help="only the flops of this unit instance, such as u_sad")
    scope.add_argument("--all", action="store_true", help="every flop behind a clock gate")
    arguments = parser.parse_args()

    design = Netlist(arguments.netlist)
    drivers = {}
    for cell in design:
        for pin in ("Y", "GCLK"):
            if cell.pins.get(pin):
                drivers[cell.pins[pin]] = cell

    # The mux loads the flop's own value while a gate would have been shut:
    # D = enable ? D : Q, where enable is ENA | SE of every gate on the way
    # from the root clock, as each gate latches it
    flavour = "ASAP7_75t_R"
    opened = {}
    enables = {}
    taken = 0
    for flop in [cell for cell in design if FLOP.match(cell.master)]:
        if not (arguments.all or flop.name.startswith(arguments.unit + ".")):
            continue
        gates, root = gates_above(drivers, flop)
        if not gates:
            continue
        for gate in gates:
            if gate.name not in opened:
                tag = re.sub(r"\W", "_", gate.name)
                opened[gate.name] = design.add_wire(f"ungated_en_{tag}")
                design.add_cell(f"OR2x2_{flavour}", f"ungated_or_{tag}",
                                {"A": gate.pins["ENA"], "B": gate.pins["SE"], "Y": opened[gate.name]})
        path = tuple(gate.name for gate in gates)
        if path not in enables:
            tag = re.sub(r"\W", "_", path[0])
            enable = opened[path[0]]
            if len(path) > 1:
                enable = design.add_wire(f"ungated_path_{tag}")
                design.add_cell(f"AND{len(path)}x1_{flavour}" if len(path) > 2 else f"AND2x2_{flavour}",
                                f"ungated_and_{tag}",
                                {**{"ABCDE"[i]: opened[name] for i, name in enumerate(path)}, "Y": enable})
            shut = design.add_wire(f"ungated_shut_{tag}")
            design.add_cell(f"INVx1_{flavour}", f"ungated_inv_{tag}", {"A": enable, "Y": shut})
            enables[path] = (enable, shut)
        enable, shut = enables[path]

        name = re.sub(r"\W", "_", flop.name)
        if flop.pins.get("Q"):
            held = flop.pins["Q"]
        else:
            if not flop.pins.get("QN"):
                flop.connect("QN", design.add_wire(f"ungated_qn_{name}"))
            held = design.add_wire(f"ungated_q_{name}")
            design.add_cell(f"INVx1_{flavour}", f"ungated_hold_{name}", {"A": flop.pins["QN"], "Y": held})
        loaded = design.add_wire(f"ungated_d_{name}")
        design.add_cell(f"AO22x1_{flavour}", f"ungated_mux_{name}",
                        {"A1": enable, "A2": flop.pins["D"], "B1": shut, "B2": held, "Y": loaded})
        flop.connect("D", loaded)
        flop.connect("CLK", root)
        taken += 1
    if not taken:
        fail("no gated flop matches")

    # Gates and clock tree buffers left without a load are taken out too
    removed = 0
    while True:
        loaded = {net for cell in design for pin, net in cell.pins.items() if pin not in ("Y", "GCLK")}
        dead = [cell for cell in design if (GATE.match(cell.master) and cell.pins.get("GCLK") not in loaded)
                or (cell.name.startswith("clkbuf") and cell.pins.get("Y") not in loaded)]
        if not dead:
            break
        for cell in dead:
            design.remove(cell.name)
        removed += len(dead)
    flops = sum(1 for cell in design if FLOP.match(cell.master))
    design.write()
    print(f"{taken} of {flops} flops taken off {len(opened)} clock gates, each with a hold mux; "
          f"{removed} gates and clock buffers without a load removed")


if __name__ == "__main__":
    main()
