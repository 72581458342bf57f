#!/usr/bin/env python3
"""Short excerpt of sign-off runs for runs/: each check's status, items
passed and seconds, printed again from each run's report.json, then the
verdict lines as the run's log printed them.

    python3 scripts/signoff_excerpt.py --title TEXT --log LOG RUN_FOLDER...

Each RUN_FOLDER is given as COMMAND=FOLDER, where COMMAND is the sign-off
command line that wrote FOLDER. The log is searched for the verdict lines
('SIGNOFF ...', 'open items: ...' and the open-items check's 'PASS:' or
'FAIL:'). It fails on a folder without report.json, a check without a
status, or a log without a verdict for each run.
"""

import argparse
import json
import sys
from pathlib import Path

STATUS = {"pass": "PASS", "fail": "FAIL", "open": "OPEN", "n/a": "N/A"}


def fail(text):
    sys.exit(f"FAIL: {text}")


def check_lines(report):
    lines = []
    for name, check in report["checks"].items():
        status = check.get("status")
        if status not in STATUS:
            fail(f"check {name} has status {status!r}")
        if status == "n/a":
            lines.append(f"N/A   {name}")
            continue
        items = check.get("items")
        if not isinstance(items, list):
            fail(f"check {name} has no list of items")
        passed = sum(1 for item in items if item.get("status") == "pass")
        seconds = check.get("seconds")
        if seconds is None:
            fail(f"check {name} has no time")
        lines.append(f"{STATUS[status]:<5} {name:<12} {passed} of {len(items)} items passed, {seconds:.0f} s")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("runs", nargs="+", help="COMMAND=FOLDER")
    args = parser.parse_args()

    out = [args.title,
           "Written by scripts/signoff_excerpt.py: each check's status, items passed and seconds from the run's "
           "report.json (notes left out); the last lines are the verdicts and the open-items check as the log printed them.",
           ""]
    names = []
    for entry in args.runs:
        command, sep, folder = entry.rpartition("=")
        if not sep or not command:
            fail(f"{entry} is not COMMAND=FOLDER")
        path = Path(folder) / "report.json"
        try:
            report = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        if "checks" not in report or "name" not in report:
            fail(f"{path} has no checks or name")
        names.append(report["name"])
        out.append(command)
        out.extend(check_lines(report))
        out.append("")

    try:
        log = Path(args.log).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    verdicts = [line for line in log
                if line.startswith(("SIGNOFF ", "open items: ", "PASS: open", "FAIL: open"))]
    for name in names:
        if not any(line.startswith("SIGNOFF ") and line.split()[2].rstrip(":") == name for line in verdicts):
            fail(f"the log has no verdict for {name}")
    out.extend(verdicts)
    print("\n".join(out))


if __name__ == "__main__":
    main()
