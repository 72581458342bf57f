#!/usr/bin/env python3
"""Five worst setup paths at the slow corner and hold paths at the fast corner, per mode, from a sign-off run."""

import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
PATH_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
PATH_PIN = re.compile(r"\s[\^v] (\S+) \(")
PATH_ARRIVAL = re.compile(r"^\s+-?\d+\.\d+\s+data arrival time")


def paths(report):
    found = []
    current = {}
    pin = None
    for line in report.read_text().splitlines():
        if "pin" not in current and PATH_ARRIVAL.match(line) and pin:
            current["pin"] = pin
        if match := PATH_PIN.search(line):
            pin = match.group(1)
        if match := PATH_START.match(line):
            current = {"start": match.group(1)}
        elif match := PATH_END.match(line):
            current["end"] = match.group(1)
        elif match := PATH_GROUP.match(line):
            current["group"] = match.group(1)
        elif match := PATH_SLACK.match(line):
            if set(current) != {"start", "end", "group", "pin"}:
                sys.exit(f"FAIL: a slack without its start, end, group and end pin in {report}")
            current["slack"] = float(match.group(1))
            found.append(current)
            current = {}
    if not found:
        sys.exit(f"FAIL: no path in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = pathlib.Path(args.run) / "timing"
    modes = sorted(path.name for path in timing.iterdir()) if timing.is_dir() else []
    if not modes:
        sys.exit(f"FAIL: no timing folder in {args.run}")
    for mode in modes:
        for corner, check in (("SS", "setup"), ("FF", "hold")):
            report = timing / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"FAIL: {report} is missing")
            worst = sorted(paths(report), key=lambda path: path["slack"])[: args.count]
            print(f"{mode} {check} at {corner}, {len(worst)} worst of the report's paths")
            print(f"  {'slack ns':>9}  {'group':<12} start -> end")
            for path in worst:
                end = path["pin"] if path["pin"].startswith(path["end"]) else path["end"]
                print(f"  {path['slack']:9.4f}  {path['group']:<12} {path['start']} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
