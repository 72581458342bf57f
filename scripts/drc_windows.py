#!/usr/bin/env python3
"""Which 10 um windows of the die the sampled DRC runs covered, from their window GDS files.

Run with the KLayout Python module: $PYTHON_EXE scripts/drc_windows.py RUN_FOLDER...
"""

import argparse
import math
import pathlib
import statistics
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def windows(folder, pitch):
    found = set()
    files = sorted((pathlib.Path(folder) / "drc").glob("window*.gds"))
    if not files:
        sys.exit(f"FAIL: no window GDS in {folder}/drc")
    for path in files:
        layout = kdb.Layout()
        layout.read(str(path))
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL: {path} has {len(tops)} top cells")
        # A window holds the cells and wires that touch its square, so most
        # layers run past its edges (supply straps and macro outlines far
        # past). Its row is taken from the median of the busy layers' boxes,
        # and its column from the narrowest of them.
        boxes = []
        for index in layout.layer_indexes():
            region = kdb.Region(tops[0].begin_shapes_rec(index))
            if region.count() >= 100:
                boxes.append(region.bbox().to_dtype(layout.dbu))
        if not boxes:
            sys.exit(f"FAIL: {path} has no layer with shapes")
        narrowest = min(boxes, key=lambda box: box.width())
        centre = kdb.DPoint(narrowest.center().x, statistics.median(box.center().y for box in boxes))
        found.add((int(centre.x // pitch[0]), int(centre.y // pitch[1])))
    return found, len(files)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with drc")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), required=True)
    args = parser.parse_args()

    # The die is cut into the fewest whole windows of at most 10 um a side
    columns = math.ceil(args.die[0] / WINDOW_UM)
    rows = math.ceil(args.die[1] / WINDOW_UM)
    pitch = (args.die[0] / columns, args.die[1] / rows)
    union = set()
    for run in args.runs:
        found, count = windows(run, pitch)
        if len(found) != count:
            sys.exit(f"FAIL: {run} has {count} window files but {len(found)} distinct windows")
        new = found - union
        union |= found
        print(f"{run}: {count} windows, {len(new)} not covered before")
    total = columns * rows
    print(f"covered {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
          f"{columns} x {rows} windows of {pitch[0]:.2f} x {pitch[1]:.2f} um")
    for row in reversed(range(rows)):
        print("".join("#" if (column, row) in union else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
