#!/usr/bin/env python3
"""Functional patch of the released layout: compares the released synthesis
netlist with the patched one and writes the cells, nets and connections to
add, as a Tcl script for the layout database, with a summary of the change."""

import argparse
import functools
import gzip
import random
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import netlist as nl  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
CONSTANT = re.compile(r"^1'b([01])$")
PREFIX = "eco1_"

# Random patterns: blocks of 512 bits, each with its own probability of a 1,
# so that wide AND and OR terms are still exercised
PATTERN_ODDS = (0.5, 0.1, 0.9, 0.03, 0.97)
PATTERN_BITS = 512
PATTERN_MASK = (1 << (PATTERN_BITS * len(PATTERN_ODDS))) - 1


@functools.lru_cache(maxsize=None)
def pattern(key):
    value = 0
    for index, odds in enumerate(PATTERN_ODDS):
        generator = random.Random(f"{key} {index}")
        block = 0
        for bit in range(PATTERN_BITS):
            if generator.random() < odds:
                block |= 1 << bit
        value |= block << (index * PATTERN_BITS)
    return value


class Functions:
    """Output functions of the kit's cells, from Liberty."""

    def __init__(self, paths):
        self.code = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
            for cell in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
                name = cell.group(1)
                end = text.find("\n  cell ", cell.end())
                body = text[cell.end(): end if end > 0 else len(text)]
                for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                    stop = body.find("pin (", pin.end())
                    section = body[pin.end(): stop if stop > 0 else len(body)]
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
                    if function and re.search(r"direction\s*:\s*output", section):
                        expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        self.code[(name, pin.group(1))] = compile(expression, name, "eval")
        if not self.code:
            fail(f"no cell functions in {' '.join(map(str, paths))}")

    def evaluate(self, master, pin, operands):
        code = self.code.get((master, pin))
        if code is None:
            fail(f"no Liberty function for {master}/{pin}")
        return eval(code, {}, operands) & PATTERN_MASK


def fail(message):
    sys.exit(f"FAIL: {message}")


class Design:
    """A synthesis netlist with its drivers, loads and cone signatures."""

    def __init__(self, path, outputs, macros, functions):
        self.functions = functions
        self.netlist = nl.read(path)
        self.outputs = outputs
        self.macros = macros
        for instance in self.netlist.instances.values():
            if instance.master not in outputs:
                fail(f"{path}: no LEF for {instance.master} ({instance.name})")
            # bus pins of the macros, a bit each
            for pin, net in list(instance.pins.items()):
                if net is not None and net.startswith("{"):
                    bits = [nl.clean(bit.strip()) for bit in net.strip("{} ").split(",")]
                    del instance.pins[pin]
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{index}]"] = bit
        self.netlist.connectivity(lambda master: outputs[master])
        self.memo = {}
        self.clock_memo = {}

    def kind(self, instance):
        if instance.master in self.macros:
            return "macro"
        if CLOCK_GATE.match(instance.master):
            return "gate"
        if SEQUENTIAL.match(instance.master):
            return "register"
        if TIE.match(instance.master):
            return "tie"
        return "logic"

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) > 1:
            fail(f"{self.netlist.path}: net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def signature(self, net):
        """What a net computes: its values over the random patterns of every
        register, port and macro output, as one integer."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            driver = None if constant else self.driver(current)
            if constant:
                value = PATTERN_MASK if constant.group(1) == "1" else 0
            elif driver is None:
                value = pattern(f"port {current}" if current in self.netlist.inputs else f"undriven {current}")
            elif driver[0] is None:
                if driver[1] not in self.memo:
                    stack.append(driver[1])
                    continue
                value = self.memo[driver[1]]
            else:
                instance, pin = driver
                kind = self.kind(instance)
                if kind in ("register", "macro", "gate"):
                    value = pattern(f"{kind} {instance.name} {pin}")
                else:
                    inputs = [(p, n) for p, n in instance.pins.items()
                              if n is not None and p not in self.outputs[instance.master]]
                    missing = [n for _, n in inputs if n not in self.memo]
                    if missing:
                        stack.extend(missing)
                        continue
                    operands = {p: self.memo[n] for p, n in inputs}
                    value = self.functions.evaluate(instance.master, pin, operands)
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def clock_signature(self, net):
        """A register's clock: the enables of its gates, root first."""
        parts = []
        for _ in range(16):
            driver = self.driver(net)
            if driver is None or driver[0] is None:
                parts.append(f"port {net}")
                break
            instance, _ = driver
            if self.kind(instance) != "gate":
                parts.append(f"{instance.master} {instance.name}")
                break
            parts.append(f"gate {self.signature(instance.pins['ENA']):x}")
            net = instance.pins["CLK"]
        return " / ".join(reversed(parts))

    def registers(self):
        return {name: instance for name, instance in self.netlist.instances.items()
                if self.kind(instance) == "register"}

    def data_pins(self, instance):
        return sorted(p for p, n in instance.pins.items()
                      if n is not None and p not in self.outputs[instance.master] and p != "CLK")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="released synthesis netlist")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty files, for cell functions")
    parser.add_argument("--tcl", required=True, help="patch script for the database")
    parser.add_argument("--summary", required=True, help="the change, as JSON")
    args = parser.parse_args()

    outputs = nl.lef_outputs(args.lef)
    macros = set(args.macros)
    functions = Functions(args.liberty)
    base = Design(args.base, outputs, macros, functions)
    patched = Design(args.patched, outputs, macros, functions)

    # ports may not change
    if base.netlist.inputs != patched.netlist.inputs or base.netlist.outputs != patched.netlist.outputs:
        fail("the ports differ between the two netlists")

    # endpoints whose function changed
    base_registers = base.registers()
    patched_registers = patched.registers()
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        fail(f"registers removed by the patch: {' '.join(removed[:10])}")
    added = sorted(set(patched_registers) - set(base_registers))
    changed = []
    reclocked = []
    for name in sorted(set(patched_registers) & set(base_registers)):
        old = base_registers[name]
        new = patched_registers[name]
        if any(base.signature(old.pins[p]) != patched.signature(new.pins[p]) for p in patched.data_pins(new)):
            changed.append(name)
        if base.clock_signature(old.pins["CLK"]) != patched.clock_signature(new.pins["CLK"]):
            reclocked.append(name)
    if reclocked:
        fail(f"registers whose clock enable changed: {' '.join(reclocked[:10])}")
    outputs_changed = sorted(p for p in patched.netlist.outputs
                             if base.signature(p) != patched.signature(p))
    macro_pins_changed = []
    for name, instance in patched.netlist.instances.items():
        if patched.kind(instance) != "macro":
            continue
        old = base.netlist.instances.get(name)
        for pin, net in instance.pins.items():
            if net is None or pin in outputs[instance.master]:
                continue
            if old is None or base.signature(old.pins.get(pin)) != patched.signature(net):
                macro_pins_changed.append(f"{name}/{pin}")
    if outputs_changed or macro_pins_changed:
        fail(f"outputs or macro pins changed, which this patch does not handle: {outputs_changed + macro_pins_changed}")

    # The cones are copied whole, back to registers, ports and macros. Matching
    # released nets by simulated value alone proved unsafe: distinct gates can
    # agree on every pattern.
    layout = nl.read(args.layout)
    missing = [name for name in base_registers if name not in layout.instances]
    if missing:
        fail(f"registers of the released netlist missing from the layout: {' '.join(missing[:10])}")

    # cones of the added and changed registers
    cells = {}
    boundary = {}
    targets = [(name, pin) for name in added + changed for pin in patched.data_pins(patched_registers[name])]
    work = [patched_registers[name].pins[pin] for name, pin in targets]
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        signature = patched.signature(net)
        driver = patched.driver(net)
        constant = CONSTANT.match(net)
        if constant:
            boundary[net] = ("const", constant.group(1))
            continue
        if driver is None:
            if net in patched.netlist.inputs:
                boundary[net] = ("port", net)
                continue
            fail(f"net {net} of a cone has no driver")
        instance, pin = driver
        if instance is None:
            boundary[net] = ("alias", pin)
            work.append(pin)
            continue
        kind = patched.kind(instance)
        if kind == "register":
            if instance.name in added:
                boundary[net] = ("new", instance.name, pin)
            else:
                boundary[net] = ("register", instance.name, pin)
            continue
        if kind == "macro":
            boundary[net] = ("macro", instance.name, pin)
            continue
        if kind == "gate":
            fail(f"a data cone reaches the clock gate {instance.name}")
        if kind == "tie":
            boundary[net] = ("const", "1" if instance.master.startswith("TIEHI") else "0")
            continue
        # the synthesis netlist's fanout buffers are not copied: their loads
        # take the buffered net, and the layout gives them drivers of their own
        if re.match(r"^(BUF|HB)", instance.master):
            source = instance.pins["A"]
            boundary[net] = ("alias", source)
            work.append(source)
            continue
        cells[instance.name] = instance
        for p, n in instance.pins.items():
            if n is not None and p not in outputs[instance.master]:
                work.append(n)

    # Clock of each added register: a released register behind a gate with
    # the same enables, so that the new flop sits on that gate's branch
    clock_neighbours = {}
    by_clock = {}
    for name, instance in base_registers.items():
        by_clock.setdefault(base.clock_signature(instance.pins["CLK"]), []).append(name)
    for name in added:
        signature = patched.clock_signature(patched_registers[name].pins["CLK"])
        neighbours = sorted(by_clock.get(signature, []))
        if not neighbours:
            fail(f"no released register is clocked like {name}: a new clock gate would be needed")
        prefix = name.split(".")[0]
        same_unit = [n for n in neighbours if n.split(".")[0] == prefix]
        clock_neighbours[name] = (same_unit or neighbours)[:8]

    def layout_name(name):
        """The database keeps the netlist's escaped brackets."""
        return name.replace("[", "\\[").replace("]", "\\]")

    # the Tcl patch
    lines = ["# Generated by eco/patch.py from the released and the patched synthesis netlists; do not edit",
             "set block [ord::get_db_block]", "set db [ord::get_db]", "set eco_cells {}", "set eco_nets {}", ""]
    net_names = {}

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{PREFIX}net_{len(net_names)}"
            lines.append(f"lappend eco_nets [odb::dbNet_create $block {net_names[net]}]")
        return net_names[net]

    def net_ref(net):
        """Tcl that gives the database net carrying this netlist net."""
        entry = boundary.get(net)
        if entry is None:
            return f"[$block findNet {new_net(net)}]"
        kind = entry[0]
        if kind == "alias":
            return net_ref(entry[1])
        if kind == "const":
            return f"[eco_tie {entry[1]}]"
        if kind == "port":
            return f"[eco_port_net {{{entry[1]}}}]"
        if kind == "new":
            return f"[$block findNet {new_net(net)}]"
        return f"[eco_pin_net {{{layout_name(entry[1])}}} {entry[2]}]"

    # registers first, so that cones can name their outputs
    for name in added:
        instance = patched_registers[name]
        neighbours = " ".join(layout_name(n) for n in clock_neighbours[name])
        lines.append(f"eco_register {{{layout_name(name)}}} {instance.master} {{{neighbours}}}")
    for name in sorted(cells):
        instance = cells[name]
        lines.append(f"lappend eco_cells [odb::dbInst_create $block [$db findMaster {instance.master}] {PREFIX}{name}]")
    lines.append("")
    for name in sorted(cells):
        instance = cells[name]
        for pin, net in sorted(instance.pins.items()):
            if net is None:
                continue
            if pin in outputs[instance.master]:
                lines.append(f"[[$block findInst {PREFIX}{name}] findITerm {pin}] connect [$block findNet {new_net(net)}]")
            else:
                lines.append(f"[[$block findInst {PREFIX}{name}] findITerm {pin}] connect {net_ref(net)}")
    for name in added:
        instance = patched_registers[name]
        for pin, net in sorted(instance.pins.items()):
            if net is None or pin == "CLK":
                continue
            if pin in outputs[instance.master]:
                lines.append(f"eco_connect {{{layout_name(name)}}} {pin} [$block findNet {new_net(net)}]")
            else:
                lines.append(f"eco_connect {{{layout_name(name)}}} {pin} {net_ref(net)}")
    for name in changed:
        instance = patched_registers[name]
        for pin in patched.data_pins(instance):
            lines.append(f"eco_reconnect {{{layout_name(name)}}} {pin} {net_ref(instance.pins[pin])}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # summary
    counts = {}
    for instance in cells.values():
        counts[instance.master] = counts.get(instance.master, 0) + 1
    summary = {
        "registers_added": added,
        "registers_changed": changed,
        "logic_cells": len(cells),
        "logic_masters": dict(sorted(counts.items())),
        "ports": sorted({entry[1] for entry in boundary.values() if entry[0] == "port"}),
        "clock_neighbours": clock_neighbours,
        "base_cells": len(base.netlist.instances),
        "patched_cells": len(patched.netlist.instances),
        "estimate_cells": len(patched.netlist.instances) - len(base.netlist.instances),
        "estimate_nets": len(net_names) + len({net_ref(n) for n in boundary if boundary[n][0] not in ("const", "alias")}),
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco patch: {len(added)} registers added, {len(changed)} changed, {len(cells)} logic cells, "
          f"synthesis {summary['base_cells']} -> {summary['patched_cells']} cells")


if __name__ == "__main__":
    main()
