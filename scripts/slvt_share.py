#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of the final netlist, in total and for each unit."""
import argparse
import re
from collections import Counter, defaultdict

import netlist
import unit_vote

# Cells outside every unit instance (flattened logic, clock tree, repair
# buffers) are counted in a row of their own
TOP = "top"


def unit_of(name):
    """The top-level unit instance that a cell lies in, from its name."""
    unit = re.sub(r"\\", "", name).split(".", 1)[0]
    return unit if unit.startswith("u_") else TOP


def def_cells(path):
    """Components of the DEF, counted by unit and master."""
    counts = Counter()
    declared = None
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[unit_of(match.group(1)), match.group(2)] += 1
    if declared is None:
        netlist.fail(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        netlist.fail(f"{path}: {sum(counts.values())} components read, {declared} declared")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist)
    masters = Counter((unit_of(name), i.master) for name, i in design.instances.items())

    # Standard cells are the kit's, without fill, tap and decap cells
    units = Counter()
    others = Counter()
    for (unit, master), count in masters.items():
        vt = netlist.vt_of(master)
        if vt is None:
            others[master] += count
        elif not netlist.PHYSICAL.match(master):
            units[unit, vt] += count
    cells = Counter()
    for (unit, vt), count in units.items():
        cells[vt] += count
    total = sum(cells.values())
    if total == 0:
        netlist.fail("no standard cells in the netlist")
    unknown = [m for m in others if not m.startswith("fake")]
    if unknown:
        netlist.fail(f"cells that are neither the kit's nor a memory: {' '.join(sorted(unknown)[:10])}")

    # The netlist and the layout must hold the same cells
    placed = def_cells(arguments.layout)
    placed_units = Counter()
    for (unit, master), count in placed.items():
        vt = netlist.vt_of(master)
        if vt and not netlist.PHYSICAL.match(master):
            placed_units[unit, vt] += count
    if placed_units != units:
        differ = sorted({unit for unit, _ in units | placed_units
                         if any(units[unit, vt] != placed_units[unit, vt] for vt in ("SL", "L", "R"))})
        netlist.fail(f"netlist and DEF differ in the cells of {' '.join(differ[:10])}")

    # Units by size, then the cells outside them. Synthesis keeps the unit's
    # name on flops and clock gates only, so the other cells take the unit of
    # their neighbours (unit_vote.py)
    standard = {name: netlist.vt_of(instance.master) for name, instance in design.instances.items()
                if netlist.vt_of(instance.master) and not netlist.PHYSICAL.match(instance.master)}
    members = defaultdict(set)
    for name, instance in design.instances.items():
        for net in instance.pins.values():
            if net is not None:
                members[net].add(name)
    named = {name: unit_of(name) for name in design.instances if unit_of(name) != TOP}
    named.update({name: "clock tree" for name in standard if name.startswith("clkbuf_")})
    voted = unit_vote.vote(list(standard), [sorted(group) for group in members.values()], named, silent={"clock tree"})
    by_unit = Counter((voted[name] or TOP, vt) for name, vt in standard.items())
    print(f"{'unit':<18} {'cells':>7} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}")
    sizes = Counter()
    for (unit, _), count in by_unit.items():
        sizes[unit] += count
    names = sorted(set(sizes) - {TOP}, key=lambda unit: (-sizes[unit], unit))
    for unit in names + ([TOP] if TOP in sizes else []):
        counts = [by_unit[unit, vt] for vt in ("SL", "L", "R")]
        print(f"{unit:<18} {sum(counts):>7} {counts[0]:>7} {counts[1]:>7} {counts[2]:>7} "
              f"{100.0 * counts[0] / sum(counts):>7.2f}")
    physical = sum(c for (_, m), c in placed.items() if netlist.PHYSICAL.match(m))
    share = 100.0 * cells["SL"] / total
    print(f"{'total':<18} {total:>7} {cells['SL']:>7} {cells['L']:>7} {cells['R']:>7} {share:>7.2f}")
    print(f"standard cells {total}: SLVT {cells['SL']}, LVT {cells['L']}, RVT {cells['R']}")
    print(f"not counted: {sum(others.values())} memories, {physical} fill, tap and decap cells")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > arguments.max_pct:
        netlist.fail(f"SLVT share {share:.2f}% above the specification's {arguments.max_pct}%")
    print(f"PASS: SLVT share {share:.2f}% (at most {arguments.max_pct}%)")


if __name__ == "__main__":
    main()
