#!/usr/bin/env python3
"""Fail when the sign-off configuration's bump feed points differ from the ones the layout wrote."""

import argparse
import sys
import tomllib


def sources(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")
    if table:
        data = data.get(table)
        if data is None:
            sys.exit(f"FAIL: {path} has no [{table}] table")
    found = data.get("sources")
    if not isinstance(found, dict) or not found:
        sys.exit(f"FAIL: {path} gives no feed points")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("written", help="feed points that the grid step wrote")
    parser.add_argument("config", help="sign-off configuration")
    args = parser.parse_args()

    written = sources(args.written, None)
    committed = sources(args.config, "power")
    failed = False
    for net in sorted(set(written) | set(committed)):
        layout = [tuple(point) for point in written.get(net, [])]
        config = [tuple(point) for point in committed.get(net, [])]
        if layout == config:
            print(f"power sources: {net} {len(layout)} points agree")
            continue
        failed = True
        missing = sorted(set(layout) - set(config))
        stale = sorted(set(config) - set(layout))
        print(f"FAIL: {net} feed points differ: {len(layout)} in the layout, {len(config)} in {args.config}")
        for point in missing[:5]:
            print(f"  only in the layout: {list(point)}")
        for point in stale[:5]:
            print(f"  only in the configuration: {list(point)}")
        if not missing and not stale:
            print("  same points in another order")
    if failed:
        print(f"FAIL: copy the lists of {args.written} into [power] of {args.config}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
