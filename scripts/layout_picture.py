"""Floorplan picture of the final block: cells by unit, macros and pin groups."""
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

import unit_vote

# Top-level instances of each unit (rtl/tavistock.sv)
UNITS = [
    ("forward pipe", 0xE6194B, ["u_fpipe"]),
    ("backward pipe", 0xF58231, ["u_bpipe"]),
    ("scorer", 0x3CB44B, ["u_sad", "u_mv_cost", "u_pred_buf"]),
    ("ranker", 0x911EB4, ["u_ranker"]),
    ("sequencer", 0x4363D8, ["u_seq"]),
    ("fills", 0x42D4F4, ["u_ffill", "u_bfill", "u_src_buf", "u_anchor_store"]),
    ("register port", 0xF032E6, ["u_reg_port", "u_csr"]),
    ("rest", 0xB0B0B0, []),
    ("clock tree", 0x404040, []),
]
UNIT_OF = {instance: name for name, colour, instances in UNITS for instance in instances}
MACRO_COLOUR = 0xF4F4F4
PIN_COLOUR = 0x000080
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Nets of more than 64 cells (resets, scan enable, selects) say little about
# where a cell belongs, so they are left out of the vote
LARGEST_NET = 64


def statements(lines, section):
    """DEF statements of one section, each joined into one string."""
    inside, text = False, []
    for line in lines:
        if line.startswith(section + " "):
            inside = True
        elif line.startswith("END " + section):
            return
        elif inside:
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(text)
                text = []


def macro_sizes(lef_paths):
    sizes, blocks, name = {}, set(), None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks


def read_def(path, sizes, blocks):
    lines = open(path).read().splitlines()
    units = float(next(re.search(r"MICRONS (\d+)", l).group(1) for l in lines if l.startswith("UNITS DISTANCE")))
    die = next([int(v) / units for v in re.findall(r"-?\d+", l)] for l in lines if l.startswith("DIEAREA"))

    cells, macros = {}, {}
    placed = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for statement in statements(lines, "COMPONENTS"):
        name, master, x, y, orientation = placed.match(statement).groups()
        if SKIPPED.match(master):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        (macros if master in blocks else cells)[name] = box

    pins = []
    for statement in statements(lines, "PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        name = statement.split()[1]
        x, y = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement).groups()
        pins.append((name, int(x) / units, int(y) / units))

    nets = []
    for statement in statements(lines, "NETS"):
        ends = re.findall(r"\( (\S+) \S+ \)", statement.split(" + ")[0])
        members = sorted({end for end in ends if end in cells})
        if 1 < len(members) <= LARGEST_NET:
            nets.append(members)
    return db.DBox(*die), cells, macros, pins, nets


def assign_units(cells, nets):
    """Units by name, then the rest by the weighted units of their neighbours.

    The clock tree's buffers keep their own colour and cast no vote, since
    they reach every unit.
    """
    named = {}
    for name in cells:
        if "." in name:
            named[name] = UNIT_OF.get(name.split(".")[0], "rest")
        elif name.startswith("clkbuf_"):
            named[name] = "clock tree"
    order = [name for name, colour, instances in UNITS]
    unit = unit_vote.vote(cells, nets, named, silent={"clock tree"}, rank=order.index)
    return {name: label or "rest" for name, label in unit.items()}


def pin_groups(pins, die):
    """Runs of one name prefix along each edge: (edge, first, last, label)."""
    groups = []
    for edge in ("west", "east", "north", "south"):
        along = []
        for name, x, y in pins:
            side = min((x - die.left, "west"), (die.right - x, "east"), (die.top - y, "north"), (y - die.bottom, "south"))[1]
            if side == edge:
                along.append((y if edge in ("west", "east") else x, name))
        run = None
        for position, name in sorted(along):
            prefix = re.match(r"[a-z]+_?", name).group(0)
            if run and run[3] == prefix:
                run[2] = position
                run[4].append(name)
            else:
                run = [edge, position, position, prefix, [name]]
                groups.append(run)
    return [(edge, first, last, names[0] if len(names) == 1 else f"{prefix} ({len(names)})")
            for edge, first, last, prefix, names in groups]


def frame(shapes, box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    shapes.insert(db.DPath(corners, width))


def text(shapes, string, x, y, size, rotation=db.DTrans.R0, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
    label.size = size
    label.halign = halign
    label.valign = valign
    shapes.insert(label)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: layout_picture.py DEF PNG LEF...")
    def_path, png = sys.argv[1:3]

    # Drawn from the DEF and the cells' LEF, so the grid and the wiring stay out
    sizes, blocks = macro_sizes(sys.argv[3:])
    die, cells, macros, pins, nets = read_def(def_path, sizes, blocks)
    if not cells or not macros or not pins or not nets:
        sys.exit(f"layout_picture: {def_path} gives {len(cells)} cells, {len(macros)} macros, {len(pins)} pins, {len(nets)} nets")
    unit = assign_units(cells, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = {}

    def layer(number, colour):
        index = layout.layer(number, 0)
        colours[index] = colour
        return top.shapes(index)

    # cells, one layer a unit
    unit_shapes = {name: layer(number + 1, colour) for number, (name, colour, instances) in enumerate(UNITS)}
    for name, box in cells.items():
        unit_shapes[unit[name]].insert(box)

    # outline, macros and their names
    outline = layer(50, 0x000000)
    frame(outline, die, 0.4)
    macro_shapes = layer(40, MACRO_COLOUR)
    labels = layer(60, 0x000000)
    for name, box in sorted(macros.items()):
        macro_shapes.insert(box)
        frame(outline, box, 0.5)
        label = name.split(".")[0]
        size = min(3.2, 0.8 * box.height() / (0.7 * len(label)), 0.5 * box.width())
        text(labels, label, box.center().x, box.center().y, size, db.DTrans.R90, db.HAlign.HAlignCenter)

    # pin groups as bars outside the die, named beside them
    pin_shapes = layer(53, PIN_COLOUR)
    previous = {}
    for edge, first, last, name in pin_groups(pins, die):
        middle = (first + last) / 2
        low, high = first - 0.3, last + 0.3
        if edge == "west":
            pin_shapes.insert(db.DBox(die.left - 2.5, low, die.left - 0.5, high))
            middle = max(middle, previous.get(edge, -1e9) + 4.2)
            text(labels, name, die.left - 3.5, middle, 2.6, halign=db.HAlign.HAlignRight)
        elif edge == "east":
            pin_shapes.insert(db.DBox(die.right + 0.5, low, die.right + 2.5, high))
            middle = max(middle, previous.get(edge, -1e9) + 4.2)
            text(labels, name, die.right + 3.5, middle, 2.6)
        elif edge == "north":
            pin_shapes.insert(db.DBox(low, die.top + 0.5, high, die.top + 2.5))
            text(labels, name, middle, die.top + 5.5, 2.6, halign=db.HAlign.HAlignCenter)
        else:
            pin_shapes.insert(db.DBox(low, die.bottom - 2.5, high, die.bottom - 0.5))
            text(labels, name, middle, die.bottom - 5.5, 2.6, halign=db.HAlign.HAlignCenter)
        previous[edge] = middle

    # legend under the die, with the cell count of each unit
    counts = Counter(unit.values())
    entries = [(unit_shapes[name], f"{name} ({counts[name]:,})") for name, colour, instances in UNITS]
    entries.append((macro_shapes, f"macros ({len(macros)})"))
    entries.append((pin_shapes, f"pins ({len(pins)})"))
    world = db.DBox(die.left - 30, die.bottom - 30, die.right + 26, die.top + 9)
    columns = 4
    step = world.width() / columns
    for index, (shapes, caption) in enumerate(entries):
        x = world.left + 4 + (index % columns) * step
        y = die.bottom - 12 - 6 * (index // columns)
        swatch = db.DBox(x, y - 1.8, x + 3.6, y + 1.8)
        shapes.insert(swatch)
        if shapes is macro_shapes:
            frame(outline, swatch, 0.4)
        text(labels, caption, x + 5.0, y, 2.8)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        colour = colours[layout.layer(node.source_layer, node.source_datatype)]
        node.fill_color = colour
        node.frame_color = colour
        node.width = 1
        node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()

    view.zoom_box(world)
    width = 900
    view.save_image(png, width, int(round(width * world.height() / world.width())))


if __name__ == "__main__":
    main()
