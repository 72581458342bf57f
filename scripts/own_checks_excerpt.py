#!/usr/bin/env python3
"""Short excerpt of the own checks in a make log, for runs/: each
'make ... own-checks' line with the checkout's path cut, the result line of
each check, and the count line. The macro enable figures are cut to the
first and the last.

    python3 scripts/own_checks_excerpt.py --title TEXT --root CHECKOUT --levels N LOG

It fails unless the log holds N own-check runs, each with seven result lines
and a count line.
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("check-power", "check-gated-flops", "check-slvt", "check-xcheck", "check-scan", "check-mbist",
          "check-enables")


def fail(text):
    sys.exit(f"FAIL: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--root", required=True, help="path of the checkout, cut from the lines")
    parser.add_argument("--levels", type=int, required=True)
    parser.add_argument("log")
    args = parser.parse_args()
    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    root = args.root.rstrip("/") + "/"
    runs = []
    current = None
    for line in lines:
        if re.match(r"make --no-print-directory own-checks\b", line):
            current = {"command": line.replace(root, ""), "checks": [], "count": None}
            runs.append(current)
        elif current is not None and line.split()[:1] and line.split()[0] in CHECKS:
            if line.split()[0] == "check-enables":
                figures = re.findall(r"FIGURE \S+ \S+", line)
                head = line.split("FIGURE")[0]
                if len(figures) > 2:
                    line = f"{head}{figures[0]} ... {figures[-1]} "
            current["checks"].append(line)
        elif current is not None and re.match(r"\d+ passed, \d+ failed$", line):
            current["count"] = line
            current = None
    if len(runs) != args.levels:
        fail(f"{len(runs)} own-check runs in the log, {args.levels} expected")
    out = [args.title, "Written by scripts/own_checks_excerpt.py from the run's log; the macro enable figures are cut.", ""]
    for run in runs:
        names = [line.split()[0] for line in run["checks"]]
        if sorted(names) != sorted(CHECKS) or run["count"] is None:
            fail(f"'{run['command']}' has checks {names} and count {run['count']}")
        out.append(run["command"])
        out.extend(run["checks"])
        out.append(run["count"])
    print("\n".join(out))


if __name__ == "__main__":
    main()
