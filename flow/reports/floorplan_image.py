#!/usr/bin/env python3
# ==============================================================================
# floorplan_image.py    floorplan picture of the routed layout
# ==============================================================================
"""Usage: floorplan_image.py DEF OUT.png LEF...

Draws the macros, the ports and the standard cells of each unit, without
routing. make floorplan-picture writes doc/floorplan.png with it.
"""

import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

def mixed(colour, other, amount):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    others = [(other >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(channel + (target - channel) * amount) for channel, target in zip(channels, others)]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


UNITS = {
    "ingress":     ("INGRESS", 0xD62728),
    "tracker":     ("TRACKER", 0xE6AB02),
    "order_queue": ("ORDER QUEUE", 0x17BECF),
    "stages":      ("S4 AND S5", 0xE377C2),
    "merge":       ("MERGE", 0xBCBD22),
    "ring":        ("RING NODE", 0x7F7F7F),
}

# A hue for each link, darker for receive and lighter for the buffer logic
LINK_HUES  = (0x1F77B4, 0xFF7F0E, 0x2CA02C, 0x9467BD)
LINK_KINDS = {"tx": ("TX", 0x000000, 0.0), "rx": ("RX", 0x000000, 0.45), "buffer": ("BUFFER", 0xFFFFFF, 0.55)}
for kind, (label, towards, amount) in LINK_KINDS.items():
    for link, hue in enumerate(LINK_HUES):
        UNITS[f"{kind}{link}"] = (f"LINK {link} {label}", mixed(hue, towards, amount))

CLOCK = "clock"
NAMED = [
    (r"u_ingress\.", "ingress"),
    (r"u_tracker\.", "tracker"),
    (r"u_order_queue\.", "order_queue"),
    (r"s[45]_", "stages"),
    (r"u_merge\.", "merge"),
    (r"u_ring_node\.", "ring"),
    (r"g_link\[(\d)\]\.u_tx\.", "tx"),
    (r"g_link\[(\d)\]\.u_rx", "rx"),
    (r"g_link\[(\d)\]\.u_buffer\.", "buffer"),
    (r"u_\w+_(?:root|reset_\w+)\.|\w+_gate_enable\$|clkbuf|macro_clock", CLOCK),
]
PHYSICAL = re.compile(r"FILLER|TAP|PHY_EDGE")
ROOT_GATE = re.compile(r"u_\w+_root\.u_clock_gate\.")


def named_unit(name):
    for pattern, unit in NAMED:
        match = re.match(pattern, name)
        if match:
            return unit + "".join(match.groups())
    return None


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    sizes, pin_sides = {}, {}
    for path in paths:
        macro, block, pin, centres = None, False, None, []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, block, centres = words[1], False, []
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                block = True
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and block and pin not in ("VDD", "VSS"):
                centres.append((float(words[1]) + float(words[3])) / 2.0)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro and block:
                pin_sides[macro] = "west" if numpy.mean(centres) < sizes[macro][0] / 2.0 else "east"
    return sizes, pin_sides


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[text.index("\n", start + 1):text.index(f"\nEND {name}", start)]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    cells = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or "PLACED" not in words and "FIXED" not in words:
            continue
        at = words.index("(")
        cells.append((words[1].replace("\\", ""), words[2], float(words[at + 1]) / scale,
                       float(words[at + 2]) / scale, words[at + 4]))

    ports = []
    for statement in section(text, "PINS").split(";"):
        words = statement.split()
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                ports.append((words[1], float(words[at + 2]) / scale, float(words[at + 3]) / scale))

    # connections only, before the routing of each net
    nets = []
    for statement in section(text, "NETS").split(";"):
        head = statement.split("+", 1)[0]
        nets.append([(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)])
    return die, cells, ports, nets


# ------------------------------------------------------------------------------
# Unit of every cell
# ------------------------------------------------------------------------------

def assign_units(cells, nets):
    """Names give most units. A cell that synthesis or repair named takes the
    unit that most of its neighbours hold, counted over nets of fewer than 40
    pins, which leaves out resets and mask fan-out. Scan pins are left out
    too, so the scan enable tree keeps no unit."""
    index = {cell[0]: number for number, cell in enumerate(cells)}
    units = [named_unit(cell[0]) for cell in cells]
    named = sum(unit is not None for unit in units)

    links = []
    for connections in nets:
        members = {index[inst] for inst, pin in connections if inst in index and pin not in ("SE", "SI")}
        if 1 < len(members) < 40:
            links.append(sorted(members))

    while True:
        votes = collections.defaultdict(collections.Counter)
        for members in links:
            known = [units[member] for member in members if units[member] not in (None, CLOCK)]
            if not known:
                continue
            weight = 1.0 / len(members)
            for member in members:
                if units[member] is None:
                    for unit in known:
                        votes[member][unit] += weight
        if not votes:
            break
        for member, counter in votes.items():
            units[member] = counter.most_common(1)[0][0]

    left = sum(unit is None for unit in units)
    print(f"{len(cells)} cells: {named} named, {len(cells) - named - left} by connection, {left} without a unit")
    return units


# ------------------------------------------------------------------------------
# Unit map
# ------------------------------------------------------------------------------

DBU = 0.001
TILE = 0.5
SPREAD = 2
OCCUPIED = 0.08


def box_filter(grid, radius):
    padded = numpy.pad(grid, radius)
    total = padded.cumsum(0).cumsum(1)
    total = numpy.pad(total, ((1, 0), (1, 0)))
    size = 2 * radius + 1
    return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]) / size ** 2


def unit_regions(die, cells, units, sizes, pin_sides):
    """The unit of each tile is the one with the most cell area within
    SPREAD tiles, and tiles less than OCCUPIED full stay empty."""
    keys = list(UNITS)
    columns, rows = int(die[2] / TILE) + 1, int(die[3] / TILE) + 1
    area = numpy.zeros((len(keys) + 1, rows, columns))
    for (_, master, x, y, _), unit in zip(cells, units):
        if master in pin_sides:
            continue
        width, height = sizes[master]
        key = keys.index(unit) if unit in UNITS else len(keys)
        area[key, int((y + height / 2) / TILE), int((x + width / 2) / TILE)] += width * height
    smooth = numpy.stack([box_filter(layer, SPREAD) for layer in area])
    label = smooth[:-1].argmax(0)
    label[(smooth.sum(0) < OCCUPIED * TILE * TILE) | (smooth[:-1].max(0) == 0)] = -1

    regions = {}
    for number, key in enumerate(keys):
        region = db.Region()
        for row, line in enumerate(label == number):
            edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], line.astype(int), [0]))))
            for start, end in zip(edges[::2], edges[1::2]):
                region.insert(db.DBox(start * TILE, row * TILE, end * TILE, (row + 1) * TILE).to_itype(DBU))
        regions[key] = region.merged()
    return regions


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

FONT = db.TextGenerator.default_generator()


class Picture:
    """Shapes of one colour share a layer, drawn by level and then in the
    order of their first shape."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("FLOORPLAN")
        self.layers = {}

    def shape(self, item, colour, frame=None, level=3):
        if isinstance(item, db.DBox):
            item = item.to_itype(DBU)
        key = (level, colour, frame)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers), 0)
        self.top.shapes(self.layers[key]).insert(item)

    def text(self, string, x, y, size, colour=0x000000, align="left", vertical=False):
        region = FONT.text(string, DBU, size)
        box = region.bbox()
        shift = {"left": 0, "centre": box.width() // 2, "right": box.width()}[align]
        region.move(-shift, -box.height() // 2)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        self.shape(region.moved(round(x / DBU), round(y / DBU)), colour)

    def render(self, path, window, width):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for (_, colour, frame), index in sorted(self.layers.items(), key=lambda item: (item[0][0], item[1])):
            node = lay.LayerPropertiesNode()
            node.source_layer_index = index
            node.fill_color = colour
            node.frame_color = colour if frame is None else frame
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        height = round(width * window.height() / window.width())
        view.save_image_with_options(path, width, height, 1, 3, 0, window, False)
        return height


def port_colour(name):
    match = re.match(r"(req|rsp|lnk(\d)|ring|scan)_", name)
    if not match:
        return 0x000000
    if match.group(2):
        return UNITS[f"tx{match.group(2)}"][1]
    return {"req": UNITS["ingress"][1], "rsp": UNITS["merge"][1], "ring": UNITS["ring"][1],
            "scan": 0xB0B0B0}[match.group(1)]


def draw(path, die, cells, units, ports, regions, sizes, pin_sides):
    picture = Picture()
    die_x, die_y = die[2], die[3]

    # die and unit regions
    picture.shape(db.DBox(0, 0, die_x, die_y), 0xF2F2F2, 0x000000, level=0)
    for key, region in regions.items():
        picture.shape(region, UNITS[key][1], level=1)

    # macros in a light shade of their unit, each with its pin edge
    for (name, master, x, y, orientation), unit in zip(cells, units):
        if master not in pin_sides:
            continue
        width, height = sizes[master]
        if unit not in UNITS:
            fill = 0xFFFFFF
        elif unit.startswith("buffer"):
            fill = UNITS[unit][1]
        else:
            fill = mixed(UNITS[unit][1], 0xFFFFFF, 0.6)
        picture.shape(db.DBox(x, y, x + width, y + height), fill, 0x000000, level=2)
        west = (pin_sides[master] == "west") == (orientation in ("N", "R0"))
        edge = x if west else x + width - 0.8
        picture.shape(db.DBox(edge, y, edge + 0.8, y + height), 0x000000)
        if "counts" in name:
            label = "READ COUNTS" if "read" in name else "WRITE COUNTS"
        else:
            label = "EVEN" if "even" in name else "ODD"
        picture.text(label, x + width / 2, y + height / 2, 3.4, vertical=True, align="centre")

    # clock root gates
    for name, master, x, y, _ in cells:
        if ROOT_GATE.match(name):
            width, height = sizes[master]
            picture.shape(db.DBox(x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0), 0x000000)

    # ports, drawn outside the edge that each sits on
    length = 2.5
    for name, x, y in ports:
        colour = port_colour(name)
        if y >= die_y - 0.5:
            picture.shape(db.DBox(x - 0.15, die_y, x + 0.15, die_y + length), colour)
        elif y <= 0.5:
            picture.shape(db.DBox(x - 0.15, -length, x + 0.15, 0), colour)
        else:
            picture.shape(db.DBox(-length, y - 0.25, 0, y + 0.25), colour)

    # interfaces along the edges
    size = 3.6
    picture.text("REQUEST", die_x / 4, die_y + 6, size, align="centre")
    picture.text("RESPONSE", die_x * 3 / 4, die_y + 6, size, align="centre")
    for link in range(4):
        picture.text(f"LINK {link}", die_x * (2 * link + 1) / 8, -6.5, size, align="centre")
    picture.text("RING", -6, die_y * 3 / 4, size, align="centre", vertical=True)
    picture.text("SCAN", -6, die_y / 4, size, align="centre", vertical=True)

    # legend
    window = db.DBox(-10, -11, die_x + 80, die_y + 10)
    size, step = 4.0, 7.0
    left = die_x + 8
    y = die_y - 4
    for key, (label, colour) in UNITS.items():
        if key[-1].isdigit():
            continue
        picture.shape(db.DBox(left, y - 2, left + 5, y + 2), colour)
        picture.text(label, left + 7, y, size)
        y -= step
    picture.shape(db.DBox(left, y - 2, left + 5, y + 2), 0xFFFFFF, 0x000000)
    picture.text("SRAM MACRO", left + 7, y, size)
    y -= step
    picture.shape(db.DBox(left, y - 2, left + 0.8, y + 2), 0x000000)
    picture.text("MACRO PIN EDGE", left + 7, y, size)
    y -= step
    picture.shape(db.DBox(left + 1.5, y - 1.5, left + 3.5, y + 1.5), 0x000000)
    picture.text("CLOCK ROOT GATE", left + 7, y, size)
    y -= step * 1.5

    # link colours as a table, a row a kind and a column a link
    for link in range(4):
        picture.text(str(link), left + 21.5 + link * 9, y, size, align="centre")
    picture.text("LINK", left, y, size)
    for kind, (label, _, _) in LINK_KINDS.items():
        y -= step
        picture.text(label, left, y, size)
        for link in range(4):
            x = left + 19 + link * 9
            picture.shape(db.DBox(x, y - 2, x + 5, y + 2), UNITS[f"{kind}{link}"][1])

    height = picture.render(path, window, 720)
    print(f"{path}: 720 x {height} pixels")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, output, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

    sizes, pin_sides = read_lefs(lef_paths)
    die, cells, ports, nets = read_def(def_path)
    cells = [cell for cell in cells if not PHYSICAL.match(cell[0])]
    missing = sorted({cell[1] for cell in cells} - set(sizes))
    if missing:
        sys.exit(f"{def_path}: {len(missing)} masters are in none of the LEFs, such as {missing[0]}")
    if all(named_unit(cell[0]) in (None, CLOCK) for cell in cells):
        sys.exit(f"{def_path}: no instance name gives a unit")
    units = assign_units(cells, nets)
    regions = unit_regions(die, cells, units, sizes, pin_sides)
    draw(output, die, cells, units, ports, regions, sizes, pin_sides)


if __name__ == "__main__":
    main()
