#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of the final netlist."""
import argparse
import re
from collections import Counter

import netlist


def def_cells(path):
    """Masters of the DEF's components, counted."""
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
                counts[match.group(2)] += 1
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
    masters = Counter(i.master for i in design.instances.values())

    # Standard cells are the kit's, without fill, tap and decap cells
    cells = Counter()
    others = Counter()
    for master, count in masters.items():
        vt = netlist.vt_of(master)
        if vt is None:
            others[master] += count
        elif not netlist.PHYSICAL.match(master):
            cells[vt] += count
    total = sum(cells.values())
    if total == 0:
        netlist.fail("no standard cells in the netlist")
    unknown = [m for m in others if not m.startswith("fake")]
    if unknown:
        netlist.fail(f"cells that are neither the kit's nor a memory: {' '.join(sorted(unknown)[:10])}")

    # The netlist and the layout must hold the same cells
    placed = def_cells(arguments.layout)
    placed_cells = Counter()
    for master, count in placed.items():
        vt = netlist.vt_of(master)
        if vt and not netlist.PHYSICAL.match(master):
            placed_cells[vt] += count
    if placed_cells != cells:
        netlist.fail(f"netlist and DEF differ: netlist {dict(cells)}, DEF {dict(placed_cells)}")

    physical = sum(c for m, c in placed.items() if netlist.PHYSICAL.match(m))
    share = 100.0 * cells["SL"] / total
    print(f"standard cells {total}: SLVT {cells['SL']}, LVT {cells['L']}, RVT {cells['R']}")
    print(f"not counted: {sum(others.values())} memories, {physical} fill, tap and decap cells")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > arguments.max_pct:
        netlist.fail(f"SLVT share {share:.2f}% above the specification's {arguments.max_pct}%")
    print(f"PASS: SLVT share {share:.2f}% (at most {arguments.max_pct}%)")


if __name__ == "__main__":
    main()
