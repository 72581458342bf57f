#!/usr/bin/env python3
"""Drops one pin from the block's LEF abstract, as an abstract written from a stale database would lack it."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", default="res_valid")
    arguments = parser.parse_args()

    try:
        with open(arguments.lef) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"fault: cannot read {arguments.lef}: {error}")
    name = re.escape(arguments.pin)
    text, count = re.subn(rf"^\s*PIN\s+{name}\s*\n.*?^\s*END\s+{name}\s*\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"fault: {count} pins {arguments.pin} in {arguments.lef}, expected one")
    with open(arguments.lef, "w") as stream:
        stream.write(text)
    print(f"pin {arguments.pin} dropped from {arguments.lef}")


if __name__ == "__main__":
    main()
