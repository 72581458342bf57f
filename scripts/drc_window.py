#!/usr/bin/env python3
"""The flow's DRC deck on single 10 um windows that sign-off's sampled drc
never draws, judged against neighbouring windows that a passing sign-off
run checked: a window passes when every rule with a marker inside it also
has markers inside one of the reference windows.

Run with the KLayout Python module:
  $PYTHON_EXE scripts/drc_window.py --gds G --deck D --die W H --window C,R --reference C,R [C,R ...] --out DIR
"""
import argparse
import math
import pathlib
import re
import subprocess
import sys
from collections import Counter

import klayout.db as kdb
import klayout.rdb as krdb

WINDOW_UM = 10.0
HALO_UM = 1.0
EDGE_UM = 0.5


def window_box(column, row, pitch):
    return kdb.DBox(column * pitch[0], row * pitch[1], (column + 1) * pitch[0], (row + 1) * pitch[1])


def clip(gds, box, out):
    """The layout around a window, flat, so that every marker is in die coordinates."""
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL: {gds} has {len(tops)} top cells")
    around = kdb.DBox(box.left - HALO_UM, box.bottom - HALO_UM, box.right + HALO_UM, box.top + HALO_UM)
    index = layout.clip(tops[0].cell_index(), around.to_itype(layout.dbu))
    target = kdb.Layout()
    target.dbu = layout.dbu
    cell = target.create_cell("window")
    cell.copy_tree(layout.cell(index))
    cell.flatten(-1, True)
    target.write(str(out))


def interior_rules(report, box):
    """Markers by rule, of those that lie wholly inside the window less its edge."""
    database = krdb.ReportDatabase("")
    database.load(str(report))
    names = {category.rdb_id(): category.name() for category in database.each_category()}
    inner = (box.left + EDGE_UM, box.bottom + EDGE_UM, box.right - EDGE_UM, box.top - EDGE_UM)
    rules = Counter()
    for item in database.each_item():
        for value in item.each_value():
            text = value.to_s()
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text.split(":", 1)[-1])]
            if len(numbers) < 2:
                sys.exit(f"FAIL: {report}: cannot read the marker {text[:80]}")
            xs, ys = numbers[0::2], numbers[1::2]
            if min(xs) >= inner[0] and min(ys) >= inner[1] and max(xs) <= inner[2] and max(ys) <= inner[3]:
                rules[names[item.category_id()]] += 1
            break
    return rules


def run_deck(deck, gds, report, log):
    with open(log, "w") as stream:
        status = subprocess.run(["klayout", "-b", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
                                 "-r", str(deck)], stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not pathlib.Path(report).exists():
        sys.exit(f"FAIL: the deck did not run on {gds} (exit {status}, {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--reference", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    pitch = (args.die[0] / columns, args.die[1] / rows)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    found = {}
    for name in [args.window] + args.reference:
        column, row = (int(part) for part in name.split(","))
        box = window_box(column, row, pitch)
        stem = out / f"window_{column}_{row}"
        clip(args.gds, box, stem.with_suffix(".gds"))
        run_deck(args.deck, stem.with_suffix(".gds"), stem.with_suffix(".lyrdb"), stem.with_suffix(".log"))
        found[name] = interior_rules(stem.with_suffix(".lyrdb"), box)
        print(f"window ({name}): " + (", ".join(f"{rule} {count}" for rule, count in sorted(found[name].items())) or "no marker inside"))

    known = set()
    for name in args.reference:
        known |= set(found[name])
    new = sorted(set(found[args.window]) - known)
    if new:
        print(f"FAIL: window ({args.window}) has markers of rules that no reference window shows: {', '.join(new)}")
        sys.exit(1)
    print(f"PASS: window ({args.window}) shows only rules that the reference windows show")


if __name__ == "__main__":
    main()
