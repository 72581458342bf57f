"""Reader for the flat gate-level Verilog that the layout flow writes."""
import re
import sys

KIT_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def fail(message):
    sys.exit(f"FAIL: {message}")


def clean(name):
    """A name as written, without the escape and with bus bits packed."""
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.assigns = []
        self._read()
        self.drivers = None
        self.loads = None

    def _read(self):
        try:
            with open(self.path) as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {self.path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s", text, flags=re.M)
        if len(modules) != 1:
            raise NetlistError(f"{self.path}: expected one module, found {len(modules)}")
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            self._statement(statement)
        if self.module is None:
            raise NetlistError(f"{self.path}: no module header")
        if not self.instances:
            raise NetlistError(f"{self.path}: no instances")

    def _ports(self, kind, statement):
        body = statement[len(kind):].strip()
        width = None
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", body, flags=re.S)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            body = match.group(3)
        names = [clean(name.strip()) for name in body.split(",") if name.strip()]
        target = self.inputs if kind == "input" else self.outputs
        for name in names:
            if width is None:
                target.add(name)
            else:
                high, low = max(width), min(width)
                for bit in range(low, high + 1):
                    target.add(f"{name}[{bit}]")

    def _statement(self, statement):
        if statement.startswith("module"):
            self.module = re.match(r"module\s+(\S+?)\s*\(", statement + "(").group(1)
            return
        for kind in ("input", "output"):
            if re.match(kind + r"\b", statement):
                self._ports(kind, statement)
                return
        if re.match(r"(wire|inout|supply0|supply1|tri)\b", statement):
            return
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|[^=\s]+(?:\s*\[\s*\d+\s*\])?)\s*=\s*(\\\S+|\S.*?)\s*$", statement, flags=re.S)
            if not match:
                raise NetlistError(f"{self.path}: cannot parse: {statement[:120]}")
            self.assigns.append((clean(match.group(1)), clean(match.group(2))))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot parse: {statement[:120]}")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)", body):
            net = pin.group(2).strip()
            pins[pin.group(1)] = clean(net) if net else None
        if body.count(".") and not pins:
            raise NetlistError(f"{self.path}: cannot parse the pins of {name}")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = Instance(name, master, pins)

    def connectivity(self, output_pins):
        """Driver and loads of every net; output_pins(master) names a cell's outputs."""
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            outputs = output_pins(instance.master)
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.assigns:
            self.drivers.setdefault(target, []).append((None, source))
            self.loads.setdefault(source, []).append((None, target))


def lef_outputs(paths):
    """Output pins of every cell in the LEF files: {master: set of pins}."""
    outputs = {}
    for path in paths:
        master = pin = None
        try:
            stream = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    if not outputs:
        fail(f"no cells in {' '.join(paths)}")
    return outputs


def vt_of(master):
    match = KIT_CELL.match(master)
    return match.group(1) if match else None


def read(path):
    try:
        return Netlist(path)
    except NetlistError as error:
        fail(str(error))
