import collections
import os
import re

import pya

# UNITS
# A register keeps its hierarchy path in its flattened name. Logic, repair
# buffers and the registers named after top-level wires are attributed by
# connection below.
UNITS = [
    ("receivers", r"g_rx\[\d+\]\.", 0x1f77b4),
    ("pool and crossbar", r"u_pool\.", 0x2ca02c),
    ("tiler", r"u_tiler\.", 0xff7f0e),
    ("packer", r"u_packer\.", 0x9467bd),
    ("retry buffer", r"u_retry\.", 0xd62728),
    ("egress", r"u_egress\.", 0x17becf),
    ("ring", r"u_ring\.", 0x8c564b),
    ("clocks and resets", r"u_(clkgen|rstgen)\.", 0xe377c2),
]
CLOCK_UNIT = "clocks and resets"
UNATTRIBUTED = "unattributed"
GREY = 0xbdbdbd
MACRO_NAMES = {"pool and crossbar": "pool", "retry buffer": "retry"}

CLOCK_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x17becf, 0x8c564b]
DIVIDER = "divider"
DIVIDER_COLOUR = 0x9467bd

# TABLE
Cell = collections.namedtuple("Cell", "name master kind box")
cells = []
index_of = {}
loads_of = collections.defaultdict(set)
drivers_of = collections.defaultdict(set)
ports = {}
clocks = []
clock_of = {}
clock_edges = set()
sinks = {}
divider = set()

with open(os.environ["IMAGE_TABLE"]) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        record = fields[0]
        if record == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif record == "port":
            ports[fields[1]] = pya.DPoint(float(fields[2]), float(fields[3]))
        elif record == "cell":
            index_of[fields[1]] = len(cells)
            cells.append(Cell(fields[1], fields[2], fields[3], pya.DBox(*map(float, fields[4:8]))))
        elif record == "net" and fields[1] != "-":
            driver = int(fields[1])
            for load in map(int, fields[2].split()):
                loads_of[driver].add(load)
                drivers_of[load].add(driver)
        elif record == "clock":
            clocks.append(fields[1])
        elif record == "clock_cell":
            clock_of[index_of[fields[1]]] = fields[2].split()[0]
        elif record == "clock_edge":
            driver = index_of[fields[3]] if fields[2] == "cell" else fields[3]
            clock_edges.add((index_of[fields[1]], driver))
        elif record == "clock_sink":
            sinks[index_of[fields[1]]] = fields[2].split()[0]
        elif record == "divider":
            divider.add(index_of[fields[1]])

if not cells or not clock_of or not sinks:
    raise SystemExit("image_units: no cells or no clock tree in " + os.environ["IMAGE_TABLE"])

# ATTRIBUTION
unit_of = {}
for index, cell in enumerate(cells):
    for unit, pattern, colour in UNITS:
        if re.match(pattern, cell.name):
            unit_of[index] = unit
            break
for index in set(clock_of) | divider:
    unit_of[index] = CLOCK_UNIT

# Clock nets would tie every register to the clock tree, so they are left out.
for index in clock_of:
    for load in loads_of.pop(index, ()):
        drivers_of[load].discard(index)

order = {unit: position for position, (unit, pattern, colour) in enumerate(UNITS)}


def majority(labels, kind):
    counts = collections.Counter(labels)
    if kind == "buffer" and len(counts) > 1:
        return UNATTRIBUTED
    return min(counts, key=lambda unit: (-counts[unit], order.get(unit, len(order))))


# Logic belongs to the unit whose registers it feeds, and a register to the
# unit whose logic feeds it. A buffer whose loads lie in more than one unit is
# left unattributed. Logic that feeds only ports or unattributed cells takes
# its drivers' unit once nothing else moves.
open_cells = {index for index in range(len(cells)) if index not in unit_of and cells[index].kind != "macro"}
use_drivers = False
while open_cells:
    found = {}
    for index in open_cells:
        kind = cells[index].kind
        neighbours = drivers_of[index] if kind == "register" or use_drivers else loads_of[index]
        labels = [unit_of[neighbour] for neighbour in neighbours if neighbour in unit_of]
        if labels:
            found[index] = majority(labels, kind)
    if not found:
        if use_drivers:
            break
        use_drivers = True
        continue
    unit_of.update(found)
    open_cells -= set(found)
    use_drivers = False
for index in open_cells:
    unit_of[index] = UNATTRIBUTED

# DRAWING
# Both pictures are layouts in microns, rendered by a layout view at a fixed
# width with the legend to the right of the die. Text uses the view's own
# bitmap font, which stays the same size in pixels.
WIDTH = 1000
MARGIN = 12
LEGEND = 290
ROW = 20
scale = die.width() / (WIDTH - LEGEND - 2 * MARGIN)
height = max(round(die.height() / scale) + 2 * MARGIN, 20 * ROW)
legend_left = die.right + 2 * MARGIN * scale
legend_right = die.right + (LEGEND - MARGIN) * scale


def count(number):
    return f"{number:,}"


class Picture:
    def __init__(self):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("image")
        self.styles = []
        # The view marks every text origin with a dot in its layer's colour, so
        # the text layer is white and the text colour is set on the view.
        self.text = self.layer("text", 0xffffff)
        self.row = 0

    def layer(self, name, colour, fill=True, width=1):
        layer = self.layout.layer(pya.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((len(self.styles) + 1, colour, fill, width))
        return layer

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def square(self, layer, center, half):
        self.box(layer, pya.DBox(center.x - half, center.y - half, center.x + half, center.y + half))

    def line(self, layer, start, end, width):
        self.top.shapes(layer).insert(pya.DPath([start, end], width))

    def label(self, string, x, y, align=pya.HAlign.HAlignLeft):
        text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
        text.halign = align
        text.valign = pya.VAlign.VAlignCenter
        self.top.shapes(self.text).insert(text)

    def heading(self, string):
        self.row += 1
        self.label(string, legend_left, die.top - self.row * ROW * scale)

    def entry(self, layer, name, number):
        self.row += 1
        y = die.top - self.row * ROW * scale
        self.square(layer, pya.DPoint(legend_left + 6 * scale, y), 6 * scale)
        self.label(name, legend_left + 20 * scale, y)
        self.label(count(number), legend_right, y, pya.HAlign.HAlignRight)

    def save(self, path):
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        for key, value in {"background-color": "#ffffff", "grid-visible": "false",
                           "text-visible": "true", "text-font": "0", "text-color": "#000000",
                           "apply-text-trans": "false"}.items():
            view.set_config(key, value)
        view.max_hier()
        view.clear_layers()
        # text last, above every shape
        for number, colour, fill, width in self.styles[1:] + self.styles[:1]:
            properties = pya.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if fill else 1
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        corner = pya.DPoint(die.left - MARGIN * scale, die.bottom - MARGIN * scale)
        target = pya.DBox(corner, corner + pya.DVector(WIDTH * scale, height * scale))
        view.save_image_with_options(path, WIDTH, height, 0, 2, 0, target, False)


# CELLS BY UNIT
picture = Picture()
outline = picture.layer("die", 0x000000, fill=False)
unit_layers = {unit: picture.layer(unit, colour) for unit, pattern, colour in UNITS}
unit_layers[UNATTRIBUTED] = picture.layer(UNATTRIBUTED, GREY)
macro_fill = picture.layer("macro fill", 0xffffff)
macro_layer = picture.layer("macro", 0x404040, fill=False, width=2)
picture.box(outline, die)

counts = collections.Counter()
macro_counts = collections.Counter()
for index, cell in enumerate(cells):
    if cell.kind != "macro":
        counts[unit_of[index]] += 1
        picture.box(unit_layers[unit_of[index]], cell.box)
        continue
    name = MACRO_NAMES.get(unit_of.get(index), "macro")
    macro_counts[name] += 1
    picture.box(macro_fill, cell.box)
    picture.box(macro_layer, cell.box)
    center = cell.box.center()
    picture.label(name, center.x, center.y + 7 * scale, pya.HAlign.HAlignCenter)
    for bank in re.findall(r"\[(\d+)\]", cell.name)[-1:]:
        picture.label(bank, center.x, center.y - 7 * scale, pya.HAlign.HAlignCenter)

picture.heading(os.environ.get("UNIT_IMAGE_CAPTION", ""))
picture.row += 0.5
for unit, pattern, colour in UNITS + [(UNATTRIBUTED, "", GREY)]:
    picture.entry(unit_layers[unit], unit, counts[unit])
picture.row += 0.5
for name, number in sorted(macro_counts.items()):
    picture.entry(macro_layer, f"{name} banks", number)
picture.row += 0.5
picture.heading(f"{count(sum(counts.values()))} standard cells")
picture.heading("drawn by make unit-images")
picture.save(os.environ["UNITS_PNG"])

# CLOCK TREE
picture = Picture()
outline = picture.layer("die", 0x000000, fill=False)
macro_layer = picture.layer("macro", 0xa0a0a0, fill=False)
groups = [clock for clock in clocks if clock in clock_of.values()] + [DIVIDER]
colours = {name: CLOCK_COLOURS[position % len(CLOCK_COLOURS)] for position, name in enumerate(groups)}
colours[DIVIDER] = DIVIDER_COLOUR


def lighter(colour):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [channel + (255 - channel) * 6 // 10 for channel in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def group(index):
    return DIVIDER if index in divider else clock_of[index]


sink_layers = {name: picture.layer(f"{name} registers", lighter(colours[name])) for name in groups[:-1]}
wire_layers = {name: picture.layer(f"{name} wires", colours[name]) for name in groups}
cell_layers = {name: picture.layer(f"{name} cells", colours[name]) for name in groups}
port_layer = picture.layer("ports", 0x000000, fill=False, width=2)
picture.box(outline, die)
for cell in cells:
    if cell.kind == "macro":
        picture.box(macro_layer, cell.box)

sink_counts = collections.Counter()
for index, clock in sinks.items():
    if cells[index].kind == "macro":
        continue
    if clock not in sink_layers:
        continue
    sink_counts[clock] += 1
    picture.square(sink_layers[clock], cells[index].box.center(), scale)

for load, driver in clock_edges:
    end = ports[driver] if isinstance(driver, str) else cells[driver].box.center()
    picture.line(wire_layers[group(load)], cells[load].box.center(), end, 1.2 * scale)

cell_counts = collections.Counter()
for index in set(clock_of) | divider:
    cell_counts[group(index)] += 1
    picture.square(cell_layers[group(index)], cells[index].box.center(), 2.5 * scale)

# Clock ports on one edge sit close together, so their names alternate sides.
clock_ports = sorted({driver for load, driver in clock_edges if isinstance(driver, str)}, key=lambda name: ports[name].x)
for position, name in enumerate(clock_ports):
    point = ports[name]
    picture.square(port_layer, point, 4 * scale)
    side = -1 if position % 2 == 0 else 1
    align = pya.HAlign.HAlignRight if side < 0 else pya.HAlign.HAlignLeft
    picture.label(name, point.x + side * 7 * scale, point.y + 10 * scale, align)

picture.heading(os.environ.get("UNIT_IMAGE_CAPTION", ""))
picture.row += 0.5
picture.heading("tree cells, lines to drivers")
for name in groups:
    picture.entry(cell_layers[name], name, cell_counts[name])
picture.row += 0.5
picture.heading("clock registers (dots)")
for name in groups[:-1]:
    picture.entry(sink_layers[name], name, sink_counts[name])
picture.row += 0.5
picture.heading("clock ports: outlined squares")
picture.heading("drawn by make unit-images")
picture.save(os.environ["CLOCK_PNG"])
