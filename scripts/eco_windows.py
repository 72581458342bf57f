#!/usr/bin/env python3
"""Which 10 um windows an ECO touched (new cells and rerouted nets, from the
start and final DEF), and whether the sampled DRC runs checked every one.

Run with the KLayout Python module: $PYTHON_EXE scripts/eco_windows.py --start DEF --final DEF RUN_FOLDER...
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import drc_windows  # noqa: E402


def read_def(path):
    """Components with their places, and each net's routing as text, from a DEF."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, flags=re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if not (units and die and components and nets):
        sys.exit(f"FAIL: {path} lacks units, die area, components or nets")
    places = {}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, flags=re.S)
        if match:
            places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    routes = {}
    for entry in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            routes[match.group(1)] = " ".join(entry.split())
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    return places, routes, scale, (width, height)


def segments(route, scale):
    """Wire segments in um, from a net's ROUTED text."""
    wires = []
    for part in re.split(r"\+ ROUTED |\bNEW ", route)[1:]:
        points = []
        previous = (None, None)
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if None in point:
                sys.exit(f"FAIL: a wire starts with '*': {part[:80]}")
            points.append(point)
            previous = point
        if len(points) == 1:
            points.append(points[0])
        for first, second in zip(points, points[1:]):
            wires.append(((first[0] / scale, first[1] / scale), (second[0] / scale, second[1] / scale)))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with drc on the ECO layout")
    args = parser.parse_args()

    start_places, start_routes, _, _ = read_def(args.start)
    final_places, final_routes, scale, die = read_def(args.final)
    columns = math.ceil(die[0] / drc_windows.WINDOW_UM)
    rows = math.ceil(die[1] / drc_windows.WINDOW_UM)
    pitch = (die[0] / columns, die[1] / rows)

    def window(x, y):
        return (min(int(x // pitch[0]), columns - 1), min(int(y // pitch[1]), rows - 1))

    # new or moved cells, fill aside
    touched = set()
    cells = 0
    for name, (master, x, y) in final_places.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if start_places.get(name) != (master, x, y):
            touched.add(window(x / scale, y / scale))
            cells += 1

    # nets whose routing changed
    nets = 0
    for name, route in final_routes.items():
        if start_routes.get(name) == route:
            continue
        nets += 1
        for (x1, y1), (x2, y2) in segments(route, scale):
            first = window(min(x1, x2), min(y1, y2))
            last = window(max(x1, x2), max(y1, y2))
            for column in range(first[0], last[0] + 1):
                for row in range(first[1], last[1] + 1):
                    touched.add((column, row))
    if not cells or not nets:
        sys.exit(f"FAIL: {cells} changed cells and {nets} changed nets: the two DEF files look the same")

    covered = set()
    for run in args.runs:
        found, count = drc_windows.windows(run, pitch)
        if len(found) != count:
            sys.exit(f"FAIL: {run} has {count} window files but {len(found)} distinct windows")
        covered |= found
    missing = sorted(touched - covered)
    print(f"eco windows: {cells} changed cells and {nets} changed nets touch {len(touched)} of "
          f"{columns * rows} windows; the DRC runs checked {len(covered)}, {len(touched) - len(missing)} of them touched")
    for row in reversed(range(rows)):
        print("".join("E" if (c, row) in touched and (c, row) in covered else
                      "!" if (c, row) in touched else
                      "#" if (c, row) in covered else "." for c in range(columns)))
    if missing:
        print(f"FAIL: {len(missing)} touched windows were not checked: "
              + " ".join(f"({c},{r})" for c, r in missing[:20]))
        return 1
    print("PASS: every window that the ECO touched was checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
