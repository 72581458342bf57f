#!/usr/bin/env python3
"""Cell counts of a synthesized netlist by kind and threshold voltage."""
import re
import sys
from collections import Counter

KINDS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|HB)")),
    ("ties", re.compile(r"^TIE")),
    ("macros", re.compile(r"^fake")),
]
VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main(path):
    kinds = Counter()
    vts = Counter()
    total = 0
    row = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as usage:
        for line in usage:
            match = row.match(line)
            if not match:
                continue
            count, cell = int(match.group(1)), match.group(3)
            if cell == "cells":
                continue
            kind = next((name for name, pattern in KINDS if pattern.match(cell)), "combinational")
            kinds[kind] += count
            total += count
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if vt:
                vts[VTS[vt.group(1)]] += count
    if total == 0:
        sys.exit(f"cell_counts: no cells read from {path}")
    print(f"cells {total}")
    for name, _ in KINDS[:3] + [("combinational", None)] + KINDS[3:]:
        print(f"  {name:24s} {kinds[name]:7d}")
    standard = sum(vts.values())
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"  {vt:24s} {vts[vt]:7d}  {100.0 * vts[vt] / standard:5.1f}%")


if __name__ == "__main__":
    main(sys.argv[1])
