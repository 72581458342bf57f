#!/usr/bin/env python3
"""Swaps every buffer, inverter and full adder to SLVT in the final netlist and DEF, as an unchecked repair would."""
import argparse
import re
import sys

SWAPPED = r"((?:BUF|INV|FA)x\w*?_ASAP7_75t_)(?:L|R)(?=\s)"


def swap(path, pattern):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"fault: cannot read {path}: {error}")
    text, count = pattern.subn(r"\1\2SL", text)
    if not count:
        sys.exit(f"fault: no cell to swap in {path}")
    with open(path, "w") as stream:
        stream.write(text)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    # Instance statements in the netlist, component lines in the DEF
    in_netlist = swap(arguments.netlist, re.compile(r"^(\s*)" + SWAPPED, re.M))
    in_layout = swap(arguments.layout, re.compile(r"^(\s*-\s+\S+\s+)" + SWAPPED, re.M))
    if in_netlist != in_layout:
        sys.exit(f"fault: {in_netlist} cells swapped in the netlist, {in_layout} in the DEF")
    print(f"{in_netlist} buffers, inverters and full adders swapped to SLVT")


if __name__ == "__main__":
    main()
