#!/usr/bin/env python3
"""Models of the kit cells that a netlist uses, for its simulation."""
import argparse
import os
import re

import netlist

KIT_FILES = ["AO_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020", "INVBUF_RVT_TT_201020"]
KIT_SEQUENTIAL = "SEQ_RVT_TT_220101"


def modules(path, keep_primitives):
    """Module texts of a file by name, and its primitives."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        netlist.fail(f"cannot read {path}: {error}")
    found = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", text, flags=re.S | re.M):
        found[match.group(1)] = match.group(0)
    primitives = re.findall(r"^\s*primitive\b.*?^\s*endprimitive\b", text, flags=re.S | re.M) if keep_primitives else []
    if not found:
        netlist.fail(f"no modules in {path}")
    return found, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, nargs="+")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--sequential", help="own two-state models of the sequential cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Verilator reads no UDP tables, so it takes the project's sequential
    # models; the four-state simulator takes the kit's models whole
    four_state = arguments.sequential is None
    library = {}
    primitives = []
    files = [f"asap7sc7p5t_{name}.v" for name in KIT_FILES]
    if four_state:
        files.append(f"asap7sc7p5t_{KIT_SEQUENTIAL}.v")
    for name in files:
        found, kept = modules(os.path.join(arguments.kit, name), four_state)
        library.update(found)
        primitives += [p for p in kept if p not in primitives]
    if not four_state:
        found, _ = modules(arguments.sequential, False)
        library.update(found)

    masters = set()
    for path in arguments.netlist:
        design = netlist.read(path)
        masters |= {i.master for i in design.instances.values() if netlist.vt_of(i.master)}

    texts = []
    missing = []
    # The kit has models at RVT only, so other flavours take a renamed copy
    for master in sorted(masters):
        if netlist.PHYSICAL.match(master):
            continue
        vt = netlist.vt_of(master)
        base = master[: -len(vt)] + "R"
        if base not in library:
            missing.append(master)
            continue
        text = library[base]
        if vt != "R":
            text = re.sub(r"\b" + base + r"\b", master, text)
        texts.append(text)
    if missing:
        netlist.fail(f"no model for {' '.join(missing)}")

    with open(arguments.out, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        for text in primitives + texts:
            stream.write(text + "\n\n")
    print(f"{len(texts)} cell models in {arguments.out}")


if __name__ == "__main__":
    main()
