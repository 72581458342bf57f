"""Statement-level edits of the flat netlist that the layout flow writes, for the planted faults."""
import re
import sys

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*(\\\S+\s*|[^()]*?)\s*\)")
DECLARATION = re.compile(r"\s*(module|input|output|inout|wire|assign|endmodule)\b")


def fail(message):
    sys.exit(f"fault: {message}")


class Cell:
    __slots__ = ("name", "raw_name", "master", "pins", "changed")

    def __init__(self, name, raw_name, master, pins):
        self.name = name
        self.raw_name = raw_name
        self.master = master
        self.pins = pins
        self.changed = False

    def connect(self, pin, net):
        self.pins[pin] = net
        self.changed = True

    def text(self):
        connections = []
        for pin, net in self.pins.items():
            if net and net.startswith("\\"):
                net += " "
            connections.append(f".{pin}({net or ''})")
        return f"\n {self.master} {self.raw_name} (" + ",\n    ".join(connections) + ")"


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.parts = text.split(";")
        self.cells = {}
        self.first_cell = None
        self.added_wires = []
        self.added_cells = {}
        for index, part in enumerate(self.parts):
            statement = re.sub(r"//[^\n]*", "", part)
            if not statement.strip() or DECLARATION.match(statement):
                continue
            match = INSTANCE.match(statement)
            if not match:
                fail(f"{path}: cannot parse: {statement.strip()[:120]}")
            raw_name = match.group(2)
            name = raw_name[1:] if raw_name.startswith("\\") else raw_name
            pins = {pin.group(1): pin.group(2).strip() or None for pin in PIN.finditer(match.group(3))}
            if name in self.cells:
                fail(f"{path}: instance {name} twice")
            self.cells[name] = (index, Cell(name, raw_name, match.group(1), pins))
            if self.first_cell is None:
                self.first_cell = index
        if self.first_cell is None:
            fail(f"{path}: no instances")

    def __iter__(self):
        return (cell for _, cell in self.cells.values())

    def __getitem__(self, name):
        return self.cells[name][1]

    def remove(self, name):
        index, _ = self.cells.pop(name)
        self.parts[index] = None

    def add_wire(self, name):
        self.added_wires.append(name)
        return name

    def add_cell(self, master, name, pins):
        if name in self.cells or name in self.added_cells:
            fail(f"instance {name} exists already")
        self.added_cells[name] = Cell(name, name, master, dict(pins))

    def write(self, path=None):
        for index, cell in self.cells.values():
            if cell.changed:
                self.parts[index] = cell.text()
        if self.added_cells:
            last = max(i for i, part in enumerate(self.parts) if part and re.match(r"\s*endmodule\b", part))
            self.parts[last:last] = [cell.text() for cell in self.added_cells.values()]
        self.parts[self.first_cell:self.first_cell] = [f"\n wire {name}" for name in self.added_wires]
        with open(path or self.path, "w") as stream:
            stream.write(";".join(part for part in self.parts if part is not None))
