#!/usr/bin/env python3
"""Bring register words out as the port obs_point, in the reference and in the netlist.

usage: observe_registers.py REF_IN NETLIST_IN REF_OUT NETLIST_OUT WORD..

A WORD is named as gatesyn ref names the register's output wire, such as
u_direct.fwd_x or u_fpipe.u_compensate.product[3]. Every bit of each word is
brought out in the same order on both sides: in the reference from that wire,
in the netlist from the flop named after the bit, through an inverter from QN
or a buffer from Q. An equivalence proof then compares each bit in every cycle.
"""

import re
import sys


def add_port(text, declaration, body):
    head, sep, rest = text.partition(");")
    end = rest.rindex("endmodule")
    return head + ", obs_point" + sep + "\n" + declaration + rest[:end] + "\n".join(body) + "\n" + rest[end:]


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__.splitlines()[2])
    ref_in, net_in, ref_out, net_out = sys.argv[1:5]
    ref = open(ref_in).read()
    net = open(net_in).read()
    if ref.count("endmodule") != 1 or net.count("endmodule") != 1:
        sys.exit("observe_registers: the reference and the netlist must each hold one flat module")

    ref_bits = []
    net_cells = []
    for word in sys.argv[5:]:
        wire = re.search(r"^\s*wire \[(\d+):0\] \\" + re.escape(word) + " ;", ref, flags=re.M)
        if not wire or f".Q(\\{word} )" not in ref:
            sys.exit(f"observe_registers: no register word {word} in the reference")
        for bit in range(int(wire.group(1)) + 1):
            flop = re.search(r"^ \w+ \\" + re.escape(f"{word}[{bit}]") + r"\$\S*\s+\((.*?)\);", net,
                             flags=re.M | re.S)
            if not flop:
                sys.exit(f"observe_registers: no flop {word}[{bit}] in the netlist")
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(1)))
            if "QN" in pins:
                net_cells.append(("INVx1_ASAP7_75t_R", pins["QN"]))
            elif "Q" in pins:
                net_cells.append(("BUFx2_ASAP7_75t_R", pins["Q"]))
            else:
                sys.exit(f"observe_registers: flop {word}[{bit}] has neither Q nor QN")
            ref_bits.append(f"\\{word} [{bit}]")

    last = len(ref_bits) - 1
    with open(ref_out, "w") as out:
        out.write(add_port(ref, f"  output [{last}:0] obs_point;\n  wire [{last}:0] obs_point;\n",
                           [f"  assign obs_point[{i}] = {b};" for i, b in enumerate(ref_bits)]))
    with open(net_out, "w") as out:
        out.write(add_port(net, f" output [{last}:0] obs_point;\n",
                           [f" {cell} obs_point_{i} (.A({pin}), .Y(obs_point[{i}]));"
                            for i, (cell, pin) in enumerate(net_cells)]))
    print(f"observe_registers: {len(sys.argv) - 5} words, {last + 1} bits brought out")


if __name__ == "__main__":
    main()
