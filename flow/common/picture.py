# Layout picture from a DEF

import collections
import os
import re
import tomllib

import klayout.db as db
import klayout.lay as lay

PALETTE = ["#4e79a7", "#f28e2b", "#e15759", "#76b7b2", "#59a14f", "#edc948",
           "#b07aa1", "#ff9da7", "#9c755f"]
OTHER_COLOR = "#8c8c8c"
ROW_COLOR = "#1c1c1c"
MACRO_COLOR = "#3d4f63"
PARTITION_COLOR = "#2b3540"
TEXT_COLOR = "#ffffff"

def_path = os.environ["PICTURE_DEF"]
out_path = os.environ["PICTURE_OUT"]
resolution = float(os.environ["PICTURE_RESOLUTION"])
with open(os.environ["PICTURE_SETTINGS"], "rb") as settings_file:
    settings = tomllib.load(settings_file)
modules = settings.get("modules", {})
labels = settings.get("labels", {})
partitions = settings.get("partitions", [])
text_height = settings["text_height"]

# Read sizes and classes of the masters and sites
masters = {}
for lef_path in os.environ["PICTURE_LEFS"].split():
    name = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
print(f"picture: {len(masters)} masters and sites from the LEF views")

# Read rows, placement and connections
units = 1000
die = None
rows = []
components = {}
nets = []
section = None
connecting = False
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = db.DBox(int(words[2]) / units, int(words[3]) / units,
                              int(words[6]) / units, int(words[7]) / units)
            elif words[0] == "ROW":
                x, y = int(words[3]) / units, int(words[4]) / units
                step = int(words[11]) / units
                rows.append(db.DBox(x, y, x + int(words[7]) * step,
                                    y + masters[words[2]]["size"][1]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if place:
                components[words[1].replace("\\", "")] = (
                    words[2], int(place[2]) / units, int(place[3]) / units, place[4])
        elif section == "NETS":
            if words[0] == "-":
                nets.append([])
                connecting = True
                words = words[2:]
            elif words[0] == "+":
                connecting = False
            if connecting:
                nets[-1].extend(name.replace("\\", "")
                                for name, _ in re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
                                if name != "PIN")
print(f"picture: {len(components)} components and {len(nets)} nets from {def_path}")

# Sort the components into cells, macros and partitions
cells = []
macros = {}
blocks = {}
for name, (master, x, y, orient) in components.items():
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    kind = masters[master]["class"]
    if master in partitions:
        blocks[name] = box
    elif kind.startswith("BLOCK"):
        macros[name] = box
    elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
        cells.append((name, box))

# Name each cell's module from its instance name
# Registers of the level's own module have no hierarchy, only the suffix that
# synthesis gives them ($_DFF_P_).
def module_of(name):
    first = name.split(".")[0]
    prefix = next((prefix for prefix in modules if first.startswith(prefix)), None)
    if prefix is not None:
        return prefix
    if "." in name or "$" in name:
        return "other"
    return None

module = {name: module_of(name) for name, _ in cells}
named = collections.Counter(module.values())
missing = [prefix for prefix in modules if not named[prefix]]
if missing:
    raise SystemExit(f"picture: no cell of {' '.join(missing)} in {def_path}")
print(f"picture: {len(cells) - named[None]} of {len(cells)} cells named by their module")

# Give every unnamed cell the module of most of its neighbours
# Nets of high fanout (clocks, resets, scan enable) are left out, because they
# would pull every cell toward the largest module.
small_nets = [net for net in nets if 1 < len(net) <= 24]
cell_nets = collections.defaultdict(list)
for index, net in enumerate(small_nets):
    for name in net:
        if name in module:
            cell_nets[name].append(index)
for step in range(1, 101):
    votes = [collections.Counter(module[name] for name in net if module.get(name))
             for net in small_nets]
    changed = {}
    for name, value in module.items():
        if value is None:
            total = collections.Counter()
            for index in cell_nets[name]:
                total.update(votes[index])
            if total:
                changed[name] = total.most_common(1)[0][0]
    if not changed:
        break
    module.update(changed)
count = collections.Counter(module.values())
print(f"picture: modules spread over the netlist in {step} steps, {count[None]} cells left over")
for prefix, text in modules.items():
    print(f"picture: {count[prefix]:6d} cells in {text}")

# Draw rows, cells by module, macros and partitions
layout = db.Layout()
layout.dbu = 0.001
canvas = layout.create_cell("picture")
layer_styles = []

def add_layer(fill, frame=None, width=0):
    index = layout.layer(len(layer_styles), 0)
    layer_styles.append((index, fill, frame or fill, width))
    return index

row_layer = add_layer(ROW_COLOR)
for box in rows:
    canvas.shapes(row_layer).insert(box)

colors = settings.get("colors", {})
module_layers = {prefix: add_layer(colors.get(prefix, PALETTE[number % len(PALETTE)]))
                 for number, prefix in enumerate(modules)}
module_layers["other"] = module_layers[None] = add_layer(OTHER_COLOR)
# Draw small cells of some modules larger, so that they show
enlarged = settings.get("enlarge", {})
for name, box in cells:
    margin = enlarged.get(module[name], 0)
    canvas.shapes(module_layers[module[name]]).insert(box.enlarged(margin, margin) if margin else box)

die_layer = add_layer(None, "#808080", 1)
canvas.shapes(die_layer).insert(die)
partition_layer = add_layer(PARTITION_COLOR, "#ffffff", 2)
for box in blocks.values():
    canvas.shapes(partition_layer).insert(box)
macro_layer = add_layer(MACRO_COLOR, "#ffffff", 2)
for box in macros.values():
    canvas.shapes(macro_layer).insert(box)

# Write text as polygons, so that it scales with the picture
font = db.TextGenerator.default_generator()
halo_layer = add_layer("#000000")
text_layer = add_layer(TEXT_COLOR)
NARROW = 0.8

# Widen the strokes of the font, which are thin at small sizes
def text_shapes(text, height):
    shapes = font.text(text.upper(), layout.dbu, height / 0.7)
    shapes = shapes.transformed(db.IMatrix2d(NARROW, 0, 0, 1))
    return shapes.sized(round(height * 0.035 / layout.dbu))

def text_length(text, height):
    return (len(text) * 0.6 - 0.1) / 0.7 * height * NARROW

def label(text, box):
    rotate = box.height() > box.width() * 1.5
    along, across = (box.height(), box.width()) if rotate else (box.width(), box.height())
    height = min(text_height * 1.5, across * 0.6, text_height * along * 0.9 / text_length(text, text_height))
    shapes = text_shapes(text, height)
    if rotate:
        shapes.transform(db.Trans.R90)
    middle = shapes.bbox().center()
    shapes.move(round(box.center().x / layout.dbu) - middle.x,
                round(box.center().y / layout.dbu) - middle.y)
    canvas.shapes(halo_layer).insert(shapes.sized(round(height * 0.15 / layout.dbu)))
    canvas.shapes(text_layer).insert(shapes)

placed = set()
for text, names in labels.items():
    box = db.DBox()
    for name in names:
        box += blocks[name] if name in blocks else macros[name]
        placed.add(name)
    label(text, box)
for name, box in list(blocks.items()) + list(macros.items()):
    if name not in placed:
        label(name, box)

# Name some modules where most of their cells stand: over the middle half of
# their cells in x and in y, upright where that box is tall
for prefix, text in settings.get("module_labels", {}).items():
    xs = sorted(box.center().x for name, box in cells if module[name] == prefix)
    ys = sorted(box.center().y for name, box in cells if module[name] == prefix)
    if not xs:
        raise SystemExit(f"picture: no cell of {prefix} to label in {def_path}")
    box = db.DBox(xs[len(xs) // 4], ys[len(ys) // 4], xs[3 * len(xs) // 4], ys[3 * len(ys) // 4])
    across = text_height * 1.7
    along = text_length(text, text_height * 0.8) / 0.9
    width, height = (across, along) if box.height() > box.width() * 1.5 else (along, across)
    label(text, box.enlarged(max(0, width - box.width()) / 2, max(0, height - box.height()) / 2))

# List the module colors below the die
x = die.left
y = die.bottom - text_height
line_height = text_height * 1.8
for prefix, text in list(modules.items()) + [("other", "other logic")]:
    length = text_height * 1.6 + text_length(text, text_height)
    if x > die.left and x + length > die.right:
        x = die.left
        y -= line_height
    canvas.shapes(module_layers[prefix]).insert(db.DBox(x, y - text_height, x + text_height, y))
    shapes = text_shapes(text, text_height)
    shapes.move(round((x + text_height * 1.6) / layout.dbu), round((y - text_height) / layout.dbu))
    canvas.shapes(text_layer).insert(shapes)
    x += length + text_height * 1.5
picture_box = die + db.DPoint(die.left, y - text_height)
picture_box = picture_box.enlarged(text_height * 0.5, text_height * 0.5)

# Frame and name the marked cells, such as the spares that an ECO used
mark_layer = add_layer(None, "#ffffff", 2)
for text, names in settings.get("marked", {}).items():
    found = [box for name, box in cells if name in names]
    if len(found) != len(names):
        raise SystemExit(f"picture: marked cells of {text} missing from {def_path}")
    for box in found:
        canvas.shapes(mark_layer).insert(box.enlarged(0.3, 0.3))
    box = found[0]
    label(text, db.DBox(box.left - text_height * 4, box.top + 0.5, box.right + text_height * 4,
                        box.top + 0.5 + text_height * 1.2))

# Show only a window of the die when the settings give one
if "window" in settings:
    picture_box = db.DBox(*settings["window"])

# Save the picture
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, width in layer_styles:
    style = lay.LayerProperties()
    style.source_layer_index = index
    style.source_cellview = 0
    if fill:
        style.fill_color = int(fill[1:], 16)
        style.dither_pattern = 0
    else:
        style.dither_pattern = 1
    style.frame_color = int(frame[1:], 16)
    style.width = width
    view.insert_layer(view.end_layers(), style)
view.max_hier()
width = round(picture_box.width() / resolution)
height = round(picture_box.height() / resolution)
view.save_image_with_options(out_path, width, height, 1, 3, 0, picture_box, False)
print(f"picture: wrote {out_path}, {width} x {height} pixels")
