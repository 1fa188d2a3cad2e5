# Overview picture of a routed level for the README:
# openroad -no_init -exit -python flow/overview_image.py --odb 6_final.odb --png overview.png
import argparse
import pathlib
import re
import sys

import odb

# OpenROAD's Python finds KLayout's module through the system's site packages.
try:
    import klayout.db as kdb
    import klayout.lay as klay
except ImportError as error:
    sys.exit(f"overview_image: KLayout's Python module is not importable: {error}")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

if not pathlib.Path(args.odb).is_file():
    sys.exit(f"overview_image: no such database: {args.odb}")

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()

# Placed cells leave out taps, fill and decap, as the sign-off figure does.
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"}
partitions = []
macros = []
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if master.isBlock():
        if master.getName().startswith("fakeram"):
            macros.append(rect)
        else:
            partitions.append((inst.getName(), inst.getOrient(), rect))
    elif master.isCore() and master.getType() not in PHYSICAL_ONLY and not re.match(r"^(FILLER|DECAP)", master.getName()):
        cells.append(rect)

if not cells:
    sys.exit(f"overview_image: no standard cells in {args.odb}")

# picture scale; the view's font is about 16 px high and 10 px wide a character at size 1
die_width = die.dx() / micron
die_height = die.dy() / micron
um_per_pixel = die_width / (args.width - 40)
line = 16 * um_per_pixel
character = 10 * um_per_pixel
margin = 20 * um_per_pixel

# standard-cell area a bin, in whole rows
rows = block.getRows()
if not rows:
    sys.exit(f"overview_image: no placement rows in {args.odb}")
row_height = rows[0].getSite().getHeight() / micron
rows_per_bin = max(1, round(4 * um_per_pixel / row_height))
bin_size = int(round(rows_per_bin * row_height * micron))
columns = die.dx() // bin_size + 1
bin_rows = die.dy() // bin_size + 1
area = [[0.0] * columns for _ in range(bin_rows)]
for x_low, y_low, x_high, y_high in cells:
    for row in range(max(0, (y_low - die.yMin()) // bin_size), min(bin_rows, (y_high - die.yMin() - 1) // bin_size + 1)):
        bottom = die.yMin() + row * bin_size
        dy = min(y_high, bottom + bin_size) - max(y_low, bottom)
        for column in range(max(0, (x_low - die.xMin()) // bin_size), min(columns, (x_high - die.xMin() - 1) // bin_size + 1)):
            left = die.xMin() + column * bin_size
            dx = min(x_high, left + bin_size) - max(x_low, left)
            if dx > 0 and dy > 0:
                area[row][column] += dx * dy

# Density is averaged over 2.7 um or 12 px, whichever is wider, so that single
# fill gaps between the partition's small bins do not show as holes.
radius = int(max(2.7, 12 * um_per_pixel) / (rows_per_bin * row_height) / 2)
running = [[0.0] * (columns + 1) for _ in range(bin_rows + 1)]
for row in range(bin_rows):
    for column in range(columns):
        running[row + 1][column + 1] = area[row][column] + running[row][column + 1] + running[row + 1][column] - running[row][column]
density = [[0.0] * columns for _ in range(bin_rows)]
for row in range(bin_rows):
    low_row, high_row = max(0, row - radius), min(bin_rows, row + radius + 1)
    for column in range(columns):
        low_column, high_column = max(0, column - radius), min(columns, column + radius + 1)
        total = running[high_row][high_column] - running[low_row][high_column] - running[high_row][low_column] + running[low_row][low_column]
        density[row][column] = total / ((high_row - low_row) * (high_column - low_column) * bin_size ** 2)

# layers of the picture
layout = kdb.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell(block.getName())
DENSITY_COLOURS = [0xdcecd6, 0xb5d6aa, 0x8cbd7d, 0x64a356, 0x3f8032]
density_layers = [layout.layer(10 + level, 0) for level in range(len(DENSITY_COLOURS))]
macro_layer = layout.layer(2, 0)
partition_layer = layout.layer(3, 0)
die_layer = layout.layer(1, 0)
text_layer = layout.layer(4, 0)

for row in range(bin_rows):
    for column in range(columns):
        if density[row][column] > 0:
            level = min(len(DENSITY_COLOURS) - 1, int(density[row][column] * len(DENSITY_COLOURS)))
            x = die.xMin() + column * bin_size
            y = die.yMin() + row * bin_size
            top.shapes(density_layers[level]).insert(kdb.Box(x, y, x + bin_size, y + bin_size))
for layer in density_layers:
    merged = kdb.Region(top.shapes(layer))
    merged.merge()
    top.shapes(layer).clear()
    top.shapes(layer).insert(merged)

for rect in macros:
    top.shapes(macro_layer).insert(kdb.Box(*rect))
for name, orient, rect in partitions:
    top.shapes(partition_layer).insert(kdb.Box(*rect))
top.shapes(die_layer).insert(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))


def write(text, x, y, centred=False):
    label = kdb.DText(text, kdb.DTrans(x, y))
    label.halign = kdb.HAlign.HAlignCenter if centred else kdb.HAlign.HAlignLeft
    label.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    return len(text) * character


# partition names and orientations
for name, orient, rect in partitions:
    centre_x = (rect[0] + rect[2]) / 2 / micron
    centre_y = (rect[1] + rect[3]) / 2 / micron
    write(name, centre_x, centre_y + 0.5 * line, True)
    write(orient, centre_x, centre_y - 0.5 * line, True)

# title line
die_left = die.xMin() / micron
die_right = die.xMax() / micron
kind = "routed top level" if partitions else "routed partition"
title = f"{block.getName()}, {kind}, die {die_width:.3f} x {die_height:.3f} um"
write(title, die_left, die.yMax() / micron + margin)

# legend below the die, wrapped at the die's width
swatch = 0.8 * line
entries = []
if partitions:
    entries.append(([partition_layer], f"partitions ({len(partitions)})"))
entries.append(([macro_layer], f"fakeram macros ({len(macros)})"))
entries.append((density_layers, f"placed cells ({len(cells):,}) by density"))
x = die_left
y = die.yMin() / micron - margin - swatch
for layers, text in entries:
    width = (len(layers) + 0.8) * swatch + len(text) * character
    if x > die_left and x + width > die_right:
        x = die_left
        y -= 1.5 * line
    for layer in layers:
        top.shapes(layer).insert(kdb.DBox(x, y, x + swatch, y + swatch).to_itype(layout.dbu))
        x += swatch
    x += 0.8 * swatch
    x += write(text, x, y + 0.5 * swatch) + 2 * swatch


def show(view, layer, fill, frame, hollow=False, width=1):
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# rendering, later layers on top
view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for layer, colour in zip(density_layers, DENSITY_COLOURS):
    show(view, layer, colour, colour)
show(view, macro_layer, 0xf0a04b, 0x9a5a10)
show(view, partition_layer, 0x9cc3e6, 0x2a5f94)
show(view, die_layer, 0x101010, 0x101010, hollow=True)
# A text layer of no line width loses the anchor dot before every label.
show(view, text_layer, 0x202020, 0x202020, width=0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("bitmap-oversampling", "2")
view.set_config("default-font-size", "1")
view.max_hier()

frame = kdb.DBox(die_left - margin, y - margin,
                 die.xMax() / micron + margin, die.yMax() / micron + margin + line)
height = int(round(args.width * frame.height() / frame.width()))
pathlib.Path(args.png).unlink(missing_ok=True)
view.save_image_with_options(args.png, args.width, height, 0, 0, 0, frame, False)
if not pathlib.Path(args.png).is_file():
    sys.exit(f"overview_image: no picture written to {args.png}")
print(f"overview_image: wrote {args.png}, {args.width} x {height} px")
