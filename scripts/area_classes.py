#!/usr/bin/env python3
"""Cell area by class and the causes of hold buffers, from a final netlist."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


class InputError(Exception):
    pass


# LEF masters

class Master:
    __slots__ = ("name", "kind", "width", "height", "pins", "buses")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.buses = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        found = 0
        master = pin = None
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                found += 1
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = [None, "SIGNAL"]
            elif words[0] == "DIRECTION" and pin:
                master.pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                master.pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                close_master(master, masters, path, number)
                master = None
        if master is not None:
            raise InputError(f"{path}: MACRO {master.name} has no END")
        if not found:
            raise InputError(f"{path}: no MACRO in this LEF")
    return masters


def close_master(master, masters, path, number):
    if master.width is None:
        raise InputError(f"{path}:{number}: {master.name} has no SIZE")
    for pin, (direction, use) in list(master.pins.items()):
        if direction is None and use not in ("POWER", "GROUND"):
            raise InputError(f"{path}:{number}: pin {master.name}/{pin} has no DIRECTION")
        master.pins[pin] = (direction, use)
        bit = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if bit:
            master.buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
    for base, indices in master.buses.items():
        if sorted(indices) != list(range(len(indices))):
            raise InputError(f"{path}: bus {master.name}/{base} is not 0..{len(indices) - 1}")
        indices.sort(reverse=True)
    known = masters.get(master.name)
    if known and (known.width, known.height) != (master.width, master.height):
        raise InputError(f"{path}: {master.name} given twice with different sizes")
    masters[master.name] = master


# structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[(){}\[\],.;:=])
  | (?P<bad>.)
""", re.X | re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Instance:
    __slots__ = ("name", "master", "pins", "kind")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins
        self.kind = None


class Netlist:
    def __init__(self, path, top):
        self.path = path
        try:
            with open(path) as stream:
                self.text = stream.read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()[1:] if kind == "escaped" else match.group()
            self.tokens.append((kind, value, match.start()))
        if not self.tokens:
            raise InputError(f"{path}: empty netlist")
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.raw_instances = []
        self.assigns = []
        self.parse(top)
        del self.tokens
        del self.text

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        text = self.text[self.text.rfind("\n", 0, offset) + 1:].split("\n", 1)[0].strip()
        raise InputError(f"{self.path}:{line}: {message}: {text[:120]}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, value=None, kinds=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(len(self.text) - 1, "netlist ends early")
        if value is not None and token[1] != value:
            self.fail(token[2], f"expected '{value}', found '{token[1]}'")
        if kinds is not None and token[0] not in kinds:
            self.fail(token[2], f"expected {' or '.join(kinds)}, found '{token[1]}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take(kinds=("name", "escaped"))
        if token[0] == "name" and token[1] in KEYWORDS:
            self.fail(token[2], f"keyword '{token[1]}' where a name was expected")
        return token[1]

    def number(self):
        return int(self.take(kinds=("number",))[1])

    def parse(self, top):
        self.take("module")
        module = self.identifier()
        if module != top:
            self.fail(self.tokens[1][2], f"module {module}, expected top {top}")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.identifier()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if kind == "end":
                self.fail(offset - 1, "no endmodule")
            if kind == "name" and value == "endmodule":
                self.take()
                break
            if kind == "name" and value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind == "name" and value == "assign":
                self.assignment()
            elif kind in ("name", "escaped"):
                self.instance()
            else:
                self.fail(offset, f"unexpected '{value}'")
        if self.peek()[0] != "end":
            self.fail(self.peek()[2], "text after endmodule (only one flat module is read)")
        if not self.raw_instances:
            raise InputError(f"{self.path}: no instances in module {top}")

    def declaration(self):
        kind = self.take()[1]
        if kind == "inout":
            self.fail(self.tokens[self.position - 1][2], "inout ports are not handled")
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.identifier()
            if bits is not None:
                self.vectors[name] = bits
            if kind in ("input", "output"):
                target = self.inputs if kind == "input" else self.outputs
                target.extend([name] if bits is None else [f"{name}[{bit}]" for bit in bits])
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self):
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return parts
        if kind == "constant":
            self.take()
            width = value.split("'")[0]
            if not width:
                self.fail(offset, "unsized constant")
            return [("constant", value)] * int(width)
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("net", name, None, offset)]
        self.take("[")
        high = self.number()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [("net", name, bit, offset) for bit in range(high, low + step, step)]
        self.take("]")
        return [("net", name, high, offset)]

    def instance(self):
        master = self.identifier()
        kind, name, offset = self.take(kinds=("name", "escaped"))
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kinds=("name", "escaped"))[1]
            self.take("(")
            parts = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins.append((pin, parts))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(")")
        self.take(";")
        self.raw_instances.append((name, master, pins, offset))

    def assignment(self):
        offset = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail(offset, "assign with sides of different widths")
        self.assigns.append((left, right, offset))


# connectivity

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.parent = {}
        self.constants = set()
        for left, right, offset in netlist.assigns:
            for target, source in zip(left, right):
                if target[0] != "net":
                    raise InputError(f"{netlist.path}: assign to a constant")
                target = self.net_name(target)
                if source[0] == "constant":
                    self.constants.add(target)
                else:
                    self.union(target, self.net_name(source))
        self.constants = {self.find(net) for net in self.constants}

        self.instances = {}
        missing = Counter()
        for name, master_name, connections, offset in netlist.raw_instances:
            master = masters.get(master_name)
            if master is None:
                missing[master_name] += 1
                continue
            if name in self.instances:
                raise InputError(f"{netlist.path}: instance {name} given twice")
            self.instances[name] = Instance(name, master, self.bind(name, master, connections))
        if missing:
            listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common())
            raise InputError(f"{netlist.path}: masters with no LEF size: {listed}")

        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.add_driver(self.find(port), ("port", port))
        for port in netlist.outputs:
            self.loads[self.find(port)].append(("port", port))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                direction = instance.master.pins[pin][0]
                if direction == "OUTPUT":
                    self.add_driver(net, (instance, pin))
                else:
                    self.loads[net].append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net_name(self, part):
        _, name, bit, offset = part
        if bit is None:
            return name
        return f"{name}[{bit}]"

    def expand(self, part):
        if part[0] == "net" and part[2] is None and part[1] in self.netlist.vectors:
            return [self.find(f"{part[1]}[{bit}]") for bit in self.netlist.vectors[part[1]]]
        if part[0] == "constant":
            return [None]
        return [self.find(self.net_name(part))]

    def bind(self, name, master, connections):
        pins = {}
        for pin, parts in connections:
            nets = [net for part in parts for net in self.expand(part)]
            if not nets:
                continue
            if pin in master.pins:
                bits = [pin]
            elif pin in master.buses:
                bits = [f"{pin}[{index}]" for index in master.buses[pin]]
            else:
                raise InputError(f"{self.netlist.path}: {name}: pin {pin} not in the LEF of {master.name}")
            if len(bits) != len(nets):
                raise InputError(f"{self.netlist.path}: {name}: pin {pin} has {len(nets)} bits, "
                                 f"{master.name} has {len(bits)}")
            for bit, net in zip(bits, nets):
                if net is not None and net not in self.constants:
                    pins[bit] = net
        return pins

    def add_driver(self, net, driver):
        if net in self.driver:
            raise InputError(f"{self.netlist.path}: net {net} has two drivers")
        self.driver[net] = driver

    def input_net(self, instance):
        inputs = [pin for pin in instance.master.signal_pins("INPUT") if pin in instance.pins]
        if len(inputs) != 1:
            raise InputError(f"{instance.name}: expected one connected input on {instance.master.name}")
        return instance.pins[inputs[0]]

    def output_net(self, instance):
        outputs = [pin for pin in instance.master.signal_pins("OUTPUT") if pin in instance.pins]
        if len(outputs) != 1:
            raise InputError(f"{instance.name}: expected one connected output on {instance.master.name}")
        return instance.pins[outputs[0]]


# classes

LOGIC = "function logic"
FLOPS = "flops and latches"
GATES = "clock gates"
TREE = "clock tree buffers"
PORTS = "port buffers"
HOLD = "hold buffers"
ECO_HOLD = "ECO hold buffers"
REPAIR = "timing-repair buffers"
TIES = "tie cells"
TAPS = "taps and end caps"
FILL = "fill and decap"
MACRO = "macros"
STANDARD = [LOGIC, FLOPS, GATES, TREE, PORTS, HOLD, ECO_HOLD, REPAIR, TIES, TAPS, FILL]

# Macros are the LEF CLASS BLOCK masters
# Taps and end caps are TAPCELL* or LEF CLASS WELLTAP/ENDCAP
TAP_MASTER = re.compile(r"^TAPCELL")
# Fill and decap are FILLER*/DECAP* or LEF CLASS SPACER
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
# Flops and latches by master (scan SDF*, plain DFF*, latches DHL*/DLL*)
FLOP_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
# Clock gates by master
GATE_MASTER = re.compile(r"^ICG")
# Hold buffers are the hold repair's, named hold<n>
HOLD_NAME = re.compile(r"^hold\d")
# The ECO's hold rounds name their delay buffers eco1_hold_<n> and eco1_floor_<n>
ECO_HOLD_NAME = re.compile(r"^eco\d+_(hold|floor)_\d+$")
# Port buffers: the repair's input<n>/output<n> and the flow's <port>_port_buffer
PORT_NAME = re.compile(r"^(input\d+|output\d+|.+_port_buffer\d*)$")
# Clock tree by the tree builder's names, or a buffer or inverter whose every
# load is a clock pin or another clock tree cell
TREE_NAME = re.compile(r"^(clkbuf_|clkload)")
# Timing repair: rebuffering, splits, wire and fanout repair, slew buffers
# and the ECO's local buffers
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|max_|load_slew|eco\d+_local_buffer_)")
TIE_MASTER = re.compile(r"^TIE")
# Everything else is function logic, remap* and the ECO's eco1_* gates included
BUFFER_MASTER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")


def is_buffer(instance):
    return bool(BUFFER_MASTER.match(instance.master.name) or INVERTER_MASTER.match(instance.master.name))


def transparent(instance):
    """Buffers and inverters that the hold analysis looks through."""
    return instance.kind in (LOGIC, PORTS, REPAIR) and is_buffer(instance)


def is_clock_pin(instance, pin):
    direction, use = instance.master.pins[pin]
    if use == "CLOCK":
        return True
    # memory macros mark their clocks as plain signals
    return instance.master.kind == "BLOCK" and direction == "INPUT" and pin.lower().endswith("clk")


def classify(design):
    for instance in design.instances.values():
        master, name = instance.master, instance.name
        kind = master.kind or ""
        if kind.startswith("BLOCK"):
            instance.kind = MACRO
        elif TAP_MASTER.match(master.name) or "WELLTAP" in kind or kind.startswith("ENDCAP"):
            instance.kind = TAPS
        elif FILL_MASTER.match(master.name) or "SPACER" in kind:
            instance.kind = FILL
        elif FLOP_MASTER.match(master.name):
            instance.kind = FLOPS
        elif GATE_MASTER.match(master.name):
            instance.kind = GATES
        elif HOLD_NAME.match(name):
            instance.kind = HOLD
        elif ECO_HOLD_NAME.match(name):
            instance.kind = ECO_HOLD
        elif PORT_NAME.match(name):
            instance.kind = PORTS
        elif TREE_NAME.match(name):
            instance.kind = TREE
        elif REPAIR_NAME.match(name):
            instance.kind = REPAIR
        elif TIE_MASTER.match(master.name):
            instance.kind = TIES
        else:
            instance.kind = LOGIC

    # clock-only buffers, repeated until no more change
    changed = True
    while changed:
        changed = False
        for instance in design.instances.values():
            if instance.kind not in (LOGIC, REPAIR) or not is_buffer(instance):
                continue
            loads = design.loads.get(design.output_net(instance), [])
            if loads and all(load[0] != "port" and (is_clock_pin(*load) or load[0].kind == TREE)
                             for load in loads):
                instance.kind = TREE
                changed = True

    # A port buffer must reach a port, directly or through the hold and repair
    # buffers that later steps put between them
    for instance in design.instances.values():
        if instance.kind == PORTS and not reaches_port(design, instance):
            raise InputError(f"{instance.name} is named as a port buffer but reaches no port")


def reaches_port(design, instance):
    net = design.input_net(instance)
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            if driver:
                return True
            break
        if not is_buffer(driver[0]):
            break
        net = design.input_net(driver[0])
    level = [design.output_net(instance)]
    for _ in range(64):
        following = []
        for net in level:
            for load in design.loads.get(net, []):
                if load[0] == "port":
                    return True
                if is_buffer(load[0]):
                    following.append(design.output_net(load[0]))
        level = following
    return False


def area_table(design, physical):
    rows = {name: [0, 0.0] for name in STANDARD + [MACRO]}
    for instance in design.instances.values():
        rows[instance.kind][0] += 1
        rows[instance.kind][1] += instance.master.area
    for master in physical:
        kind = TAPS if TAP_MASTER.match(master.name) or "WELLTAP" in (master.kind or "") else FILL
        rows[kind][0] += 1
        rows[kind][1] += master.area
    logic_buffers = Counter(("buffers" if BUFFER_MASTER.match(instance.master.name) else "inverters")
                            for instance in design.instances.values() if instance.kind == LOGIC and is_buffer(instance))
    return rows, logic_buffers


# hold chains

def port_label(port, output):
    base = port.split("[")[0]
    if base == ("scan_out" if output else "scan_in"):
        return "scan_out port" if output else "scan_in port"
    return "output port" if output else "input port"


def source_of(design, net):
    """What drives a net, looking through transparent cells."""
    for _ in range(64):
        driver = design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return (port_label(driver[1], False), driver[1])
        instance, pin = driver
        if transparent(instance):
            net = design.input_net(instance)
            continue
        if instance.kind == FLOPS:
            return (f"flop {pin}", instance.name)
        label = {GATES: "clock gate", MACRO: "macro output", TREE: "clock tree", TIES: "tie cell",
                 HOLD: "hold buffer", ECO_HOLD: "hold buffer"}.get(instance.kind, "logic")
        return (label, instance.name)
    raise InputError(f"buffer loop behind net {net}")


def sinks_of(design, load, depth=0):
    """What a load pin is, looking through transparent cells."""
    if depth > 64:
        raise InputError(f"buffer loop after {load[0].name}")
    if load[0] == "port":
        return [port_label(load[1], True)]
    instance, pin = load
    if transparent(instance):
        loads = design.loads.get(design.output_net(instance), [])
        if not loads:
            return ["unloaded buffer"]
        return [sink for after in loads for sink in sinks_of(design, after, depth + 1)]
    if instance.kind == FLOPS:
        return [f"flop {pin}"]
    if instance.kind == GATES:
        return [f"clock gate {pin}"]
    if instance.kind == MACRO:
        return ["macro input"]
    return [{TREE: "clock tree", HOLD: "hold buffer", ECO_HOLD: "hold buffer"}.get(instance.kind, "logic")]


def cause_label(driver, sinks):
    kinds = sorted(set(sinks))
    if driver == "flop QN" and kinds == ["flop SI"]:
        return "scan hop: flop QN to next flop SI"
    if driver == "scan_in port" and kinds == ["flop SI"]:
        return "scan in: scan_in port to first flop SI"
    if driver.startswith("flop") and kinds == ["scan_out port"]:
        return "scan out: last flop to scan_out port"
    if driver == "logic" and kinds == ["flop D"]:
        return "logic to flop D (flop to flop through logic)"
    return f"{driver} to {' + '.join(kinds)}"


def hold_loads(design, net, depth=0):
    """Hold buffers and other loads after a net, through transparent cells."""
    if depth > 64:
        raise InputError(f"buffer loop after net {net}")
    buffers, others = [], []
    for load in design.loads.get(net, []):
        if load[0] != "port" and load[0].kind in (HOLD, ECO_HOLD):
            buffers.append(load[0])
        elif load[0] != "port" and transparent(load[0]):
            more_buffers, more_others = hold_loads(design, design.output_net(load[0]), depth + 1)
            buffers.extend(more_buffers)
            others.extend(more_others)
        else:
            others.append(load)
    return buffers, others


def hold_chains(design):
    """Hold buffers in chains: each chain runs from the first hold buffer after
    its driver, through transparent cells, to the last before its sinks."""
    buffers = [instance for instance in design.instances.values() if instance.kind in (HOLD, ECO_HOLD)]
    for instance in buffers:
        if not BUFFER_MASTER.match(instance.master.name):
            raise InputError(f"hold buffer {instance.name} is a {instance.master.name}, not a buffer")
    seen = set()
    chains = []
    for root in buffers:
        driver_label, driver_name = source_of(design, design.input_net(root))
        if driver_label == "hold buffer":
            continue
        members = []
        sinks = []
        depth = 0
        level = [root]
        while level:
            depth += 1
            following = []
            for instance in level:
                if instance.name in seen:
                    raise InputError(f"hold buffer {instance.name} reached twice")
                seen.add(instance.name)
                members.append(instance)
                more_buffers, others = hold_loads(design, design.output_net(instance))
                following.extend(more_buffers)
                for load in others:
                    sinks.extend(sinks_of(design, load))
            level = following
        if not sinks:
            raise InputError(f"hold chain from {root.name} drives nothing")
        chains.append({
            "root": root.name,
            "driver": driver_label,
            "driver_name": driver_name,
            "sinks": sorted(set(sinks)),
            "buffers": len(members),
            "depth": depth,
            "eco_hold_buffers": sum(1 for instance in members if instance.kind == ECO_HOLD),
            "area": sum(instance.master.area for instance in members),
            "masters": Counter(instance.master.name for instance in members),
            "cause": cause_label(driver_label, sinks),
        })
    if len(seen) != len(buffers):
        raise InputError(f"{len(buffers) - len(seen)} hold buffers sit on a loop of hold buffers")
    return chains


# scan hops

def clock_origin(design, net, memo):
    """The clock gate or root that a clock net hangs from, through the tree."""
    start = net
    for _ in range(64):
        if net in memo:
            memo[start] = memo[net]
            return memo[net]
        driver = design.driver.get(net)
        if driver is None:
            origin = "undriven"
            break
        if driver[0] == "port":
            origin = f"port {driver[1]}"
            break
        instance = driver[0]
        if instance.kind in (TREE, PORTS, REPAIR) and is_buffer(instance):
            net = design.input_net(instance)
            continue
        origin = f"gate {instance.name}" if instance.kind == GATES else f"cell {instance.name}"
        break
    else:
        raise InputError(f"clock loop behind net {start}")
    memo[start] = origin
    return origin


def scan_hops(design, places):
    memo = {}
    hops = []
    heads = []
    others = []
    for flop in design.instances.values():
        if flop.kind != FLOPS or "SI" not in flop.master.pins:
            continue
        net = flop.pins.get("SI")
        if net is None:
            raise InputError(f"scan flop {flop.name} has no SI connection")
        buffers = 0
        for _ in range(64):
            driver = design.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            instance = driver[0]
            if instance.kind in (HOLD, ECO_HOLD):
                buffers += 1
            elif not transparent(instance):
                break
            net = design.input_net(instance)
        else:
            raise InputError(f"buffer loop behind {flop.name}/SI")
        if driver is None:
            raise InputError(f"{flop.name}/SI is undriven")
        if driver[0] == "port":
            heads.append({"flop": flop.name, "port": driver[1], "hold_buffers": buffers})
            continue
        launch, pin = driver
        if launch.kind != FLOPS:
            others.append({"flop": flop.name, "source": launch.name, "hold_buffers": buffers})
            continue
        launch_clock, capture_clock = launch.pins.get("CLK"), flop.pins.get("CLK")
        launch_origin = clock_origin(design, launch_clock, memo)
        capture_origin = clock_origin(design, capture_clock, memo)
        hop = {
            "launch": launch.name,
            "capture": flop.name,
            "hold_buffers": buffers,
            "same_leaf": launch_clock is not None and launch_clock == capture_clock,
            "same_origin": launch_origin == capture_origin,
            "origins": (launch_origin.split()[0], capture_origin.split()[0]),
        }
        if places is not None:
            (x1, y1), (x2, y2) = places[launch.name], places[flop.name]
            hop["distance"] = abs(x1 - x2) + abs(y1 - y2)
        hops.append(hop)
    return hops, heads, others


# DEF placement

def read_def(path, design):
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    scale = None
    places = {}
    physical = []
    statement = ""
    declared = None
    with stream:
        for line in stream:
            words = line.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if scale is None:
                        raise InputError(f"{path}: COMPONENTS before UNITS")
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            place_component(statement, scale, design, places, physical, path)
            statement = ""
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(places) + len(physical) != declared:
        raise InputError(f"{path}: {len(places) + len(physical)} components read, {declared} declared")
    missing = [name for name in design.instances if name not in places]
    if missing:
        raise InputError(f"{path}: {len(missing)} netlist instances not placed, first {missing[0]}")
    return places, physical


def place_component(statement, scale, design, places, physical, path):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
    if not match:
        raise InputError(f"{path}: cannot parse component: {statement.strip()[:120]}")
    name = re.sub(r"\\(.)", r"\1", match.group(1))
    master = design.masters.get(match.group(2))
    if master is None:
        raise InputError(f"{path}: master {match.group(2)} of {name} has no LEF size")
    instance = design.instances.get(name)
    if instance is None:
        if not (TAP_MASTER.match(master.name) or FILL_MASTER.match(master.name)
                or re.search(r"WELLTAP|ENDCAP|SPACER", master.kind or "")):
            raise InputError(f"{path}: {name} ({master.name}) is not in the netlist")
        physical.append(master)
        return
    if instance.master is not master:
        raise InputError(f"{path}: {name} is {master.name} here, {instance.master.name} in the netlist")
    where = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
    if not where:
        raise InputError(f"{path}: {name} is not placed")
    width, height = master.width, master.height
    if where.group(4) in ("E", "W", "FE", "FW"):
        width, height = height, width
    places[name] = (int(where.group(2)) / scale + width / 2, int(where.group(3)) / scale + height / 2)


# report

def length_bin(count):
    return str(count) if count < 4 else "4+"


def summarize(design, physical, chains, hops, heads, others, places):
    rows, logic_buffers = area_table(design, physical)
    standard_count = sum(rows[name][0] for name in STANDARD)
    standard_area = sum(rows[name][1] for name in STANDARD)
    result = {
        "netlist": design.netlist.path,
        "physical_cells_read": places is not None,
        "classes": [{"class": name, "count": rows[name][0], "area_um2": round(rows[name][1], 4)}
                    for name in STANDARD],
        "function_logic_buffers": logic_buffers["buffers"],
        "function_logic_inverters": logic_buffers["inverters"],
        "standard_cells": {"count": standard_count, "area_um2": round(standard_area, 4)},
        "standard_cells_without_fill": {"count": standard_count - rows[FILL][0],
                                        "area_um2": round(standard_area - rows[FILL][1], 4)},
        "macros": {"count": rows[MACRO][0], "area_um2": round(rows[MACRO][1], 4),
                   "masters": dict(Counter(instance.master.name for instance in design.instances.values()
                                           if instance.kind == MACRO))},
        "total": {"count": standard_count + rows[MACRO][0], "area_um2": round(standard_area + rows[MACRO][1], 4)},
    }

    causes = defaultdict(lambda: {"chains": 0, "buffers": 0, "area_um2": 0.0, "eco_hold_buffers": 0,
                                  "lengths": Counter(), "branched": 0})
    masters = Counter()
    master_area = {}
    for chain in chains:
        row = causes[chain["cause"]]
        row["chains"] += 1
        row["buffers"] += chain["buffers"]
        row["eco_hold_buffers"] += chain["eco_hold_buffers"]
        row["area_um2"] += chain["area"]
        row["lengths"][length_bin(chain["buffers"])] += 1
        row["branched"] += chain["buffers"] > chain["depth"]
        masters.update(chain["masters"])
    for name in masters:
        master_area[name] = design.masters[name].area
    result["hold_causes"] = [dict(cause=cause, **{key: (dict(value) if key == "lengths" else
                                                       round(value, 4) if key == "area_um2" else value)
                                                 for key, value in row.items()})
                             for cause, row in sorted(causes.items(), key=lambda item: -item[1]["buffers"])]
    result["hold_buffer_masters"] = [{"master": name, "count": count, "area_um2": round(count * master_area[name], 4)}
                                     for name, count in masters.most_common()]
    result["hold_drivers"] = dict(Counter(chain["driver"] for chain in chains).most_common())
    result["hold_chains"] = [dict(chain, masters=dict(chain["masters"]), area=round(chain["area"], 4))
                             for chain in chains]

    by_count = Counter(min(hop["hold_buffers"], 3) for hop in hops)
    groups = {
        "same leaf clock net": [hop for hop in hops if hop["same_leaf"]],
        "same clock gate or root, other leaf": [hop for hop in hops if hop["same_origin"] and not hop["same_leaf"]],
        "different clock gate or root": [hop for hop in hops if not hop["same_origin"]],
    }
    for launch in ("port", "gate", "cell"):
        for capture in ("port", "gate", "cell"):
            members = [hop for hop in hops if not hop["same_origin"] and hop["origins"] == (launch, capture)]
            if members:
                groups[f"other origin, {launch} to {capture}"] = members
    if places is not None:
        edges = [0, 2, 5, 10, 20, 50, float("inf")]
        for low, high in zip(edges, edges[1:]):
            label = f"distance {low}-{high} um" if high != float("inf") else f"distance {low}+ um"
            groups[label] = [hop for hop in hops if low <= hop["distance"] < high]
    result["scan"] = {
        "scan_flops": len(hops) + len(heads) + len(others),
        "chain_heads": len(heads),
        "hops": len(hops),
        "other_si_sources": others,
        "chain_head_list": heads,
        "hop_list": hops,
        "hops_by_hold_buffers": {str(key) if key < 3 else "3+": by_count[key] for key in range(4)},
        "mean_hold_buffers": round(sum(hop["hold_buffers"] for hop in hops) / len(hops), 3) if hops else None,
        "head_hold_buffers": dict(Counter(head["hold_buffers"] for head in heads)),
        "hop_groups": {name: {"hops": len(members),
                              "by_hold_buffers": {str(key) if key < 3 else "3+":
                                                  sum(1 for hop in members if min(hop["hold_buffers"], 3) == key)
                                                  for key in range(4)},
                              "mean_hold_buffers": round(sum(hop["hold_buffers"] for hop in members)
                                                         / len(members), 3) if members else None}
                       for name, members in groups.items()},
    }
    return result


def print_report(result):
    print(f"netlist {result['netlist']}")
    print()
    # shares are of the standard cells without fill and decap
    print(f"{'class':38s} {'count':>8s} {'area um2':>12s} {'share':>7s}")
    standard_area = result["standard_cells"]["area_um2"]
    without_fill = result["standard_cells_without_fill"]
    for row in result["classes"]:
        share = f"{'':7s}"
        if row["class"] != FILL and without_fill["area_um2"] > 0:
            share = f"{100 * row['area_um2'] / without_fill['area_um2']:6.1f}%"
        note = ""
        if row["class"] in (TAPS, FILL) and not result["physical_cells_read"]:
            note = "  (not in the netlist, give --def)"
        print(f"{row['class']:38s} {row['count']:8d} {row['area_um2']:12.2f} {share}{note}")
    print(f"{'standard cells without fill and decap':38s} {without_fill['count']:8d} "
          f"{without_fill['area_um2']:12.2f}")
    print(f"{'standard cells':38s} {result['standard_cells']['count']:8d} {standard_area:12.2f}")
    macros = result["macros"]
    listed = ", ".join(f"{count} {name}" for name, count in sorted(macros["masters"].items()))
    print(f"{'macros':38s} {macros['count']:8d} {macros['area_um2']:12.2f}  ({listed})")
    print(f"{'total':38s} {result['total']['count']:8d} {result['total']['area_um2']:12.2f}")
    print(f"function logic holds {result['function_logic_buffers']} buffers "
          f"and {result['function_logic_inverters']} inverters")
    print()

    print(f"{'hold buffer cause':52s} {'chains':>7s} {'buffers':>8s} {'area um2':>9s} "
          f"{'1':>6s} {'2':>6s} {'3':>6s} {'4+':>6s} {'branch':>6s}")
    totals = Counter()
    for row in result["hold_causes"]:
        lengths = row["lengths"]
        print(f"{row['cause']:52s} {row['chains']:7d} {row['buffers']:8d} {row['area_um2']:9.2f} "
              + " ".join(f"{lengths.get(key, 0):6d}" for key in ("1", "2", "3", "4+"))
              + f" {row['branched']:6d}")
        totals.update({"chains": row["chains"], "buffers": row["buffers"], "area": row["area_um2"],
                       "eco_hold": row["eco_hold_buffers"], "branched": row["branched"]})
        totals.update({key: lengths.get(key, 0) for key in ("1", "2", "3", "4+")})
    print(f"{'all hold chains':52s} {totals['chains']:7d} {totals['buffers']:8d} {totals['area']:9.2f} "
          + " ".join(f"{totals[key]:6d}" for key in ("1", "2", "3", "4+")) + f" {totals['branched']:6d}")
    print(f"of the buffers, {totals['eco_hold']} are the ECO's hold buffers")
    print("hold buffer masters: " + ", ".join(f"{row['master']} {row['count']} ({row['area_um2']:.2f} um2)"
                                             for row in result["hold_buffer_masters"]))
    print()

    scan = result["scan"]
    print(f"scan flops {scan['scan_flops']}, chain heads {scan['chain_heads']}, hops {scan['hops']}, "
          f"other SI sources {len(scan['other_si_sources'])}")
    heads = ", ".join(f"{count} with {buffers}" for buffers, count in sorted(scan["head_hold_buffers"].items()))
    print(f"chain heads by hold buffers: {heads}")
    print(f"{'scan hops':38s} {'hops':>7s} {'0':>7s} {'1':>7s} {'2':>7s} {'3+':>7s} {'mean':>6s}")
    print(f"{'all':38s} {scan['hops']:7d} "
          + " ".join(f"{scan['hops_by_hold_buffers'][key]:7d}" for key in ("0", "1", "2", "3+"))
          + f" {scan['mean_hold_buffers'] or 0:6.3f}")
    for name, group in scan["hop_groups"].items():
        mean = f"{group['mean_hold_buffers']:6.3f}" if group["mean_hold_buffers"] is not None else f"{'-':>6s}"
        print(f"{name:38s} {group['hops']:7d} "
              + " ".join(f"{group['by_hold_buffers'][key]:7d}" for key in ("0", "1", "2", "3+")) + f" {mean}")


def main():
    parser = argparse.ArgumentParser(description="Cell area by class and hold buffer causes of a final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True, nargs="+", action="extend")
    parser.add_argument("--top", default="tavistock")
    parser.add_argument("--def", dest="def_path",
                        help="placed DEF, for taps, end caps and fill (not in the netlist) and scan hop distances")
    parser.add_argument("--json")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        design = Design(Netlist(args.netlist, args.top), masters)
        classify(design)
        places = physical = None
        if args.def_path:
            places, physical = read_def(args.def_path, design)
        chains = hold_chains(design)
        hops, heads, others = scan_hops(design, places)
        result = summarize(design, physical or [], chains, hops, heads, others, places)
    except InputError as error:
        sys.exit(f"area_classes: {error}")
    print_report(result)
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=1)
            stream.write("\n")


if __name__ == "__main__":
    main()
