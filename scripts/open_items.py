#!/usr/bin/env python3
"""Whether a sign-off run was open on exactly the rows that the pending lists
give for its level: every failed item listed, and every listed row failed.

Usage: scripts/open_items.py REPORT_JSON PENDING_FILE...
"""
import fnmatch
import json
import sys
from pathlib import Path


def rows(paths, level):
    """Keys of the pending rows that name this level's checks."""
    found = []
    for path in paths:
        if not Path(path).exists():
            continue
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            parts = key.split(":")
            if len(parts) < 2 or parts[0] == "tool":
                continue
            if fnmatch.fnmatchcase(level, parts[0]):
                found.append(key)
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: open_items.py REPORT_JSON PENDING_FILE...")
    try:
        report = json.loads(Path(sys.argv[1]).read_text())
        level = report["name"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: cannot read the report {sys.argv[1]}: {error}")
    failed = []
    for check, result in checks.items():
        if result.get("status") in ("fail", "error", "open"):
            items = [item["name"] for item in result.get("items", []) if item.get("status") in ("fail", "error")]
            failed += [f"{check}:{item}" for item in items] or [check]
    keys = rows(sys.argv[2:], level)
    problems = []
    for item in failed:
        if not any(fnmatch.fnmatchcase(f"{level}:{item}", key) or fnmatch.fnmatchcase(f"{level}:{item.split(':')[0]}", key)
                   for key in keys):
            problems.append(f"failed and not listed: {level}:{item}")
    for key in keys:
        if not any(fnmatch.fnmatchcase(f"{level}:{item}", key) or fnmatch.fnmatchcase(f"{level}:{item.split(':')[0]}", key)
                   for item in failed):
            problems.append(f"listed and not failed: {key}")
    print(f"open items: {report.get('verdict')} for {level}, {len(failed)} failed items, {len(keys)} pending rows")
    for item in failed:
        print(f"  failed {level}:{item}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if report.get("verdict") != "OPEN" or problems:
        if report.get("verdict") != "OPEN":
            print(f"FAIL: the verdict is {report.get('verdict')}, not OPEN")
        sys.exit(1)
    print("PASS: open on exactly the listed rows")


if __name__ == "__main__":
    main()
