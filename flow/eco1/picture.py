import re
import sys

import klayout.db as db
import klayout.lay as lay

start_path, final_path, png_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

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

# PLACEMENT

placed = re.compile(r"^\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path):
    cells = {}
    die = None
    section = None
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = db.Box(*numbers[:4])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[name.replace("\\", "")] = (master, db.Box(int(x), int(y), int(x) + width, int(y) + height))
    if die is None or not cells:
        sys.exit(f"picture: no die or no placed cells in {path}")
    return die, cells


die, start = read_def(start_path)
final_die, final = read_def(final_path)


def filler(master):
    return master.startswith(("FILLER", "TAPCELL"))


added = {name for name, (master, box) in final.items() if name not in start and not filler(master)}
removed = {name for name, (master, box) in start.items() if name not in final and not filler(master)}
moved = {name for name, (master, box) in final.items()
         if name in start and not filler(master) and start[name][1] != box}
registers = {name for name in added if final[name][0].startswith(("SDF", "DFF"))}

# LAYOUT

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = []


def layer(fill, frame, dither=0, width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((fill, frame, dither, width))
    return top.shapes(index)


macro_fill = layer(0xe6ebf2, 0x3c4a5e, 0, 1)
other = layer(0xd0d0d0, 0xd0d0d0)
removed_shapes = layer(0x1f77b4, 0x1f77b4)
added_shapes = layer(0xd62728, 0xd62728)
register_shapes = layer(0x000000, 0x000000)
moved_shapes = layer(0xff7f0e, 0xff7f0e)
die_frame = layer(0, 0x000000, 1, 2)
texts = layer(0x000000, 0x000000)
font = db.TextGenerator.default_generator()


def label(text, x, y, size):
    glyphs = font.text(text, layout.dbu, size / font.dheight())
    box = glyphs.bbox()
    texts.insert(glyphs.moved(round(x - box.left), round(y - box.center().y)))


# Marks are drawn at least 2 um wide, so that single cells show at this scale.
def mark(shapes, box):
    grow = max(0, (2000 - min(box.width(), box.height())) // 2)
    shapes.insert(box.enlarged(grow, grow))


for name, (master, box) in final.items():
    if master in ("tsc_tile", "fakeram_256x64"):
        macro_fill.insert(box)
    elif not filler(master) and name not in added:
        other.insert(box)
for name in removed:
    mark(removed_shapes, start[name][1])
for name in added - registers:
    mark(added_shapes, final[name][1])
for name in registers:
    mark(register_shapes, final[name][1])
for name in moved:
    mark(moved_shapes, final[name][1])
die_frame.insert(die)

# Legend
entries = [(f"added cells ({len(added - registers)})", added_shapes),
           (f"added registers ({len(registers)})", register_shapes),
           (f"removed cells ({len(removed)})", removed_shapes),
           (f"moved start cells ({len(moved)})", moved_shapes),
           ("tiles and SRAMs", macro_fill)]
for number, (text, shapes) in enumerate(entries):
    x = die.left + number * 82000
    y = -8000
    shapes.insert(db.Box(x, y - 3000, x + 6000, y + 3000))
    label(text.upper(), x + 8000, y, 4)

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
frame = db.DBox(die.left / 1000 - 4, -16, die.right / 1000 + 4, die.top / 1000 + 4)
view.save_image_with_options(png_path, 1600, round(1600 * frame.height() / frame.width()), 0, 2, 0, frame, False)

print(f"{len(added)} cells added ({len(registers)} registers), {len(removed)} removed, {len(moved)} start cells moved")
