import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]

# MACRO SIZES

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[:1] == ["END"] and words[1:] == [macro]:
            macro = None

# PLACEMENT AND CONNECTIONS

placed = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
pin = re.compile(r"\( (\S+) \S+ \)")
cells = {}
nets = []
section = None
connecting = False
for line in open(def_path):
    if line.startswith("DIEAREA"):
        numbers = [int(word) for word in re.findall(r"-?\d+", line)]
        die = db.Box(*numbers[:4])
    elif line.startswith(("COMPONENTS", "NETS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells[name.replace("\\", "")] = (master, db.Box(int(x), int(y), int(x) + width, int(y) + height))
    elif section == "NETS":
        if line.startswith("    - "):
            nets.append([])
            connecting = True
        if connecting:
            text = line.split("+")[0].split(";")[0]
            nets[-1] += [name.replace("\\", "") for name in pin.findall(text) if name != "PIN"]
            connecting = "+" not in line and ";" not in line

# UNITS
# Registers and the submodules' cells carry their unit in the name. Buffers and glue added without one
# take the unit most of their neighbours have. Only nets of small fanout count, so that reset, scan enable
# and clock nets do not pull everything into one unit.

UNITS = [
    ("loop and snapshot", 0xd62728, r"u_loop\.|coef_bus"),
    ("sample distribution", 0x1f77b4, r"in_reg|dist_|valid_pipe|out_reg"),
    ("pass-through", 0xff7f0e, r"pass_"),
    ("capture", 0x2ca02c, r"u_capture\."),
    ("APB", 0x9467bd, r"u_apb\.|u_core_regs\."),
]
ADDED = re.compile(r"rebuffer|_\d+_|remap|wire|max_length|load_slew|fanout")

unit = {}
open_cells = set()
for name, (master, box) in cells.items():
    if master.startswith(("FILLER", "TAPCELL", "tsc_tile", "fakeram")):
        continue
    for index, (title, color, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            unit[name] = index
            break
    else:
        if ADDED.match(name):
            open_cells.add(name)

neighbours = defaultdict(list)
for members in nets:
    if len(members) <= 12:
        for name in members:
            if name in open_cells:
                neighbours[name] += [other for other in members if other != name]

changed = True
while changed:
    votes = {}
    for name in open_cells - unit.keys():
        count = Counter(unit[other] for other in neighbours[name] if other in unit)
        if count:
            votes[name] = count.most_common(1)[0][0]
    unit.update(votes)
    changed = bool(votes)

# LAYOUT

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsc_top")
layers = []


def layer(fill, frame, dither=0, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((fill, frame, dither, width))
    return top.shapes(index)


bands = layer(0xfff2a8, 0xfff2a8)
tile_fill = layer(0xe6ebf2, 0xe6ebf2)
sram_fill = layer(0xf2e2c0, 0xf2e2c0)
other = layer(0xb4b4b4, 0xb4b4b4)
unit_shapes = [layer(color, color) for title, color, pattern in UNITS]
tile_frame = layer(0, 0x3c4a5e, 1, 2)
sram_frame = layer(0, 0x7a5a10, 1, 2)
die_frame = layer(0, 0x000000, 1, 2)
texts = layer(0x000000, 0x000000)
font = db.TextGenerator.default_generator()


def label(text, x, y, size, centred=True):
    glyphs = font.text(text, layout.dbu, size / font.dheight())
    box = glyphs.bbox()
    texts.insert(glyphs.moved(round(x - (box.center().x if centred else box.left)), round(y - box.center().y)))


# Bands and spine
tiles = {name: box for name, (master, box) in cells.items() if master == "tsc_tile"}
bottoms = sorted({box.bottom for box in tiles.values()})
tops = sorted({box.top for box in tiles.values()})
for low, high in [(die.bottom, bottoms[0]), (tops[0], bottoms[-1]), (tops[-1], die.top)]:
    bands.insert(db.Box(die.left, low, die.right, high))

# Tiles and SRAMs
for name, box in tiles.items():
    tile_fill.insert(box)
    tile_frame.insert(box)
    label("TILE " + re.search(r"\[(\d+)\]", name).group(1), box.center().x, box.center().y, 6)

for name, (master, box) in cells.items():
    if master == "fakeram_256x64":
        sram_fill.insert(box)
        sram_frame.insert(box)
        bank, ram = re.search(r"(?:bank(\d)\[)?(\d+)\]", name).groups()
        label("SNAP" if bank else "CAP", box.center().x, box.center().y + 3000, 4)
        label(f"{bank}.{ram}" if bank else ram, box.center().x, box.center().y - 3000, 4)

# Standard cells
for name, (master, box) in cells.items():
    if name in unit:
        unit_shapes[unit[name]].insert(box)
    elif not master.startswith(("FILLER", "TAPCELL", "tsc_tile", "fakeram")):
        other.insert(box)

die_frame.insert(die)

# Legend
entries = [(title, shapes) for (title, color, pattern), shapes in zip(UNITS, unit_shapes)]
entries += [("other cells", other), ("tile", tile_fill, tile_frame), ("SRAM", sram_fill, sram_frame)]
entries += [("bands and spine", bands)]
for number, (text, *shapes) in enumerate(entries):
    x = die.left + number % 5 * 82000
    y = -8000 - number // 5 * 10000
    for target in shapes:
        target.insert(db.Box(x, y - 3000, x + 6000, y + 3000))
    label(text.upper(), x + 8000, y, 4, centred=False)

# IMAGE

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, dither, width) in enumerate(layers, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.max_hier_levels = 1
frame = db.DBox(die.left / 1000 - 4, -24, die.right / 1000 + 4, die.top / 1000 + 4)
view.save_image_with_options(png_path, 1600, round(1600 * frame.height() / frame.width()), 0, 2, 0, frame, False)

print(f"{len(cells)} cells, {len(unit)} coloured by unit, {len(open_cells - unit.keys())} added cells left grey")
