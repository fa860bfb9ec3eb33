import math
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1:3]
lef_files = sys.argv[3:]

# LEF SIZES
sizes = {}
for lef_file in lef_files:
    name = None
    for line in open(lef_file):
        tokens = line.split()
        if len(tokens) == 2 and tokens[0] in ("MACRO", "SITE"):
            name = tokens[1]
        elif tokens[:1] == ["SIZE"] and name and name not in sizes:
            sizes[name] = (float(tokens[1]), float(tokens[3]))

# DEF
cells = {}
nets = []
rows = []
section = None
with open(def_file) as lines:
    for line in lines:
        tokens = line.replace("\\", "").split()
        if not tokens:
            continue
        if tokens[0] == "UNITS":
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            die = db.Box(int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
        elif tokens[0] == "ROW":
            rows.append(tokens)
        elif tokens[0] in ("COMPONENTS", "NETS"):
            section = tokens[0]
        elif tokens[0] == "END":
            section = None
        elif section == "COMPONENTS" and tokens[0] == "-" and ("PLACED" in tokens or "FIXED" in tokens):
            at = tokens.index("(")
            cells[tokens[1]] = (tokens[2], int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4])
        elif section == "NETS":
            if tokens[0] == "-":
                nets.append(["SIGNAL", []])
                connecting = True
                tokens = tokens[2:]

            # Connections end at the net's first "+", because wrapped wire points also start a line with a parenthesis.
            if connecting:
                end = next((i for i, token in enumerate(tokens) if token in ("+", ";")), len(tokens))
                nets[-1][1].extend(tokens[i + 1] for i in range(0, end, 4) if tokens[i + 1] != "PIN")
                connecting = end == len(tokens)
            if "USE" in tokens:
                nets[-1][0] = tokens[tokens.index("USE") + 1]

# UNITS
legend = [(f"lane {lane}", color) for lane, color in enumerate(
    ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2", "#17becf"])]
legend += [
    ("input stage", "#000000"),
    ("threshold unit", "#bcbd22"),
    ("output stage", "#707070"),
    ("clock switch", "#ff00ff"),
    ("clock tree", "#00ff00"),
    ("spare cells", "#ff0000"),
    ("unassigned", "#d9d9d9"),
]
order = {label: index for index, (label, color) in enumerate(legend)}
prefixes = [(re.compile(r"g_lane\[(\d)\]\.u_lane\."), "lane {}"),
            (re.compile(r"u_input_stage\."), "input stage"),
            (re.compile(r"u_threshold_unit\."), "threshold unit"),
            (re.compile(r"u_output_stage\."), "output stage"),
            (re.compile(r"u_clock_switch\."), "clock switch")]

# Spare cells go by name, and the name's spare_gNN_ prefix is the group.
unit = {}
spare_groups = defaultdict(list)
for name, cell in cells.items():
    if name.startswith("spare_"):
        unit[name] = "spare cells"
        match = re.match(r"spare_(g\d+)_", name)
        spare_groups[match.group(1) if match else name].append(name)
        continue
    if re.search(r"__(fill|tap|decap)", cell[0]):
        continue
    unit[name] = None
    for pattern, label in prefixes:
        match = pattern.match(name)
        if match:
            unit[name] = label.format(*match.groups())
            break

# NETS
clock_cells = set()
cell_nets = defaultdict(list)
for use, pins in nets:
    if use == "CLOCK":
        clock_cells.update(pins)
    elif use not in ("POWER", "GROUND"):
        for pin in pins:
            cell_nets[pin].append(pins)

for name in clock_cells & unit.keys():
    if unit[name] is None:
        unit[name] = "clock tree"

# Unnamed cells, outward from the named ones, take the unit with most votes: one vote a signal net, split over its assigned cells, ties to the first in the legend
# Spare cells cast no vote, so that a spare taken into use by a metal change leaves its neighbours' units as they were.
open_cells = {name for name in unit if unit[name] is None}
while open_cells:
    votes = {}
    for name in open_cells:
        counts = Counter()
        for pins in cell_nets[name]:
            labels = [unit[pin] for pin in pins if unit.get(pin) not in (None, "spare cells")]
            for label in labels:
                counts[label] += 1 / len(labels)
        if counts:
            votes[name] = min(counts, key=lambda label: (-counts[label], order[label]))
    if not votes:
        break
    unit.update(votes)
    open_cells -= votes.keys()
for name in open_cells:
    unit[name] = "unassigned"

# SHAPES
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
layers = {label: layout.layer(index, 0) for index, (label, color) in enumerate(legend)}
die_layer = layout.layer(100, 0)
core_layer = layout.layer(101, 0)
sram_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
ring_layer = layout.layer(104, 0)
row_height = round(sizes[rows[0][2]][1] * units)

for name, label in unit.items():
    master, x, y, orient = cells[name]
    width, height = (round(size * units) for size in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if height > row_height:
        top.shapes(sram_layer).insert(box)
        text = db.Text(f"SRAM {label}", db.Trans(box.center()))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    else:
        top.shapes(layers[label]).insert(box)

top.shapes(die_layer).insert(die)
core = db.Box()
for row in rows:
    x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
    core += db.Box(x, y, x + count * step, y + row_height)
top.shapes(core_layer).insert(core)

# SPARE GROUPS
# A group is only a few pixels wide in the picture, so each one is circled
# with a fixed margin.
margin = die.height() // 60
for names in spare_groups.values():
    group = db.Box()
    for name in names:
        master, x, y, orient = cells[name]
        width, height = (round(size * units) for size in sizes[master])
        group += db.Box(x, y, x + width, y + height)
    radius = round(math.hypot(group.width(), group.height()) / 2) + margin
    centre = group.center()
    top.shapes(ring_layer).insert(db.Polygon.ellipse(db.Box(centre, centre).enlarged(radius, radius), 64))

# LEGEND
# lanes on the first line, shared units below, six to a line
key = die.height() // 40
shown = [label for label, color in legend if label in unit.values()]
legend_bottom = die.bottom - 6 * key
for index, label in enumerate(shown):
    if index < 8:
        line, left = 0, die.left + index * die.width() // 8
    else:
        line, column = divmod(index - 8, 6)
        line, left = line + 1, die.left + column * die.width() // 6
    bottom = die.bottom - (line + 2) * 2 * key
    legend_bottom = min(legend_bottom, bottom)
    swatch = db.Box(left, bottom, left + key, bottom + key)
    top.shapes(layers[label]).insert(swatch)
    if label == "spare cells":
        top.shapes(ring_layer).insert(db.Polygon.ellipse(swatch.enlarged(key // 3, key // 3), 64))
    text = db.Text(label, db.Trans(left + 2 * key, bottom + key // 2))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.clear_layers()


def show(layer, color, frame=None, fill=True, width=0):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int((frame or color)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


for label, color in legend:
    show(layers[label], color)
show(sram_layer, "#f0f0f0", frame="#404040", width=1)
show(die_layer, "#000000", fill=False, width=1)
show(core_layer, "#a0a0a0", fill=False, width=1)
show(text_layer, "#000000")
show(ring_layer, "#000000", fill=False, width=2)

view.max_hier()
view.zoom_box(db.DBox(die.left, legend_bottom, die.right, die.top).enlarged(key, key) * layout.dbu)
view.save_image_with_options(image, 1000, 640, oversampling=2)
