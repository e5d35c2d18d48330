import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as lay
import odb

# UNITS

# An instance belongs to the first unit whose pattern matches its
# hierarchical name. Units are listed in data-flow order under their legend
# column.
COLUMNS = ["full rate", "half rate", "quarter rate", "control, buffers"]

UNITS = [
    ("input and sign mixer", 0, 0xd62728, r"^u_input_mixer/"),
    ("CIC integrators", 0, 0xff7f0e, r"^u_integrator_"),
    ("CIC combs, I/Q alignment", 1, 0xe0b030, r"^u_(comb|align)_"),
    ("delay match, FIR, correction", 1, 0x2ca02c, r"^u_(delay_match|fd_fir|correction_registers)/"),
    ("rotator and NCO", 1, 0x98df8a, r"^u_rotator/"),
    ("merge, half-band, gather", 1, 0x17becf, r"^u_(merge|halfband|snapshot_gather)/"),
    ("MAC columns", 2, 0x1f5fb4, r"^u_decimator/columns"),
    ("partial-sum trees", 2, 0x9ec0e8, r"^u_decimator/u_tree_"),
    ("output stage, bb_clk", 2, 0x8b1a1a, r"^(u_decimator/u_output_stage/|u_forwarded_clock/)"),
    ("delay banks, coefficients", 2, 0x8c564b, r"^u_decimator/"),
    ("estimator, snapshots", 2, 0x9467bd, r"^u_estimator/"),
    ("ring node, register file", 3, 0xe377c2, r"^u_(ring_node|ring_reset_sync|register_file)/"),
    ("clock root cluster", 3, 0x000000, r"^u_clock_root/"),
    ("spare cell clusters", 3, 0x00d000, r"^spare_\d+_\d+_"),
    ("clock, repair, port buffers", 3, 0xcbbf9f,
     r"^((place|hold|input|output|rebuffer|split|wire|clkload|clock_root|clock_delay_free)\d+|clkbuf_\w+|scan_out_buffer_\d+)$"),
    ("taps, end caps, fill", 3, 0xe8e8e8, r"^(TAP_|PHY_EDGE_ROW_|FILLER_)"),
    ("unmatched", 3, 0x808080, None),
]
UNMATCHED = len(UNITS) - 1

# Neutral cells are drawn first and the clock root cluster and the spares
# last, because their few cells would vanish under the datapath
NEUTRAL = {"clock, repair, port buffers", "taps, end caps, fill", "unmatched"}
ON_TOP = {"clock root cluster", "spare cell clusters"}

# Above this share of unmatched instances the patterns no longer describe the
# netlist and the picture would mislead, so none is written
UNMATCHED_LIMIT = 0.01

MACRO_LABELS = [
    (r"delay_line\\?\[(\d+)\\?\]", "D{}"),
    (r"banks\\?\[(\d+)\\?\]\.u_coefficient_bank", "C{}"),
    (r"u_bank_([ab])/", "S{}"),
]

INPUT_PIN = 0x202020
OUTPUT_PIN = 0xd00000
OUTLINE = 0x000000

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed or routed OpenDB database")
parser.add_argument("png")
parser.add_argument("--label", help="run named in the title (default: the database file name)")
parser.add_argument("--width", type=int, default=1600)
arguments = parser.parse_args()

if not os.path.isfile(arguments.database):
    sys.exit(f"ERROR no database {arguments.database}")
if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.png))):
    sys.exit(f"ERROR no folder for {arguments.png}")

# READ DATABASE

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"ERROR no block in {arguments.database}")
block = chip.getBlock()
scale = 1.0 / block.getDbUnitsPerMicron()

die = block.getDieArea()
origin_x = die.xMin()
origin_y = die.yMin()
width = (die.xMax() - origin_x) * scale
height = (die.yMax() - origin_y) * scale


def microns(box):
    return (
        (box.xMin() - origin_x) * scale,
        (box.yMin() - origin_y) * scale,
        (box.xMax() - origin_x) * scale,
        (box.yMax() - origin_y) * scale,
    )


# SORT INSTANCES

patterns = [re.compile(unit[3]) for unit in UNITS[:UNMATCHED]]
cells = {index: [] for index in range(len(UNITS))}
macros = []
cell_count = Counter()
macro_count = Counter()

for instance in block.getInsts():
    name = instance.getName()
    if not instance.isPlaced():
        sys.exit(f"ERROR {name} is not placed")
    unit = next((index for index, pattern in enumerate(patterns) if pattern.search(name)), UNMATCHED)
    if instance.getMaster().isBlock():
        macros.append((unit, name, microns(instance.getBBox())))
        macro_count[unit] += 1
    else:
        cells[unit].append(microns(instance.getBBox()))
        cell_count[unit] += 1

total = sum(cell_count.values()) + sum(macro_count.values())
if total == 0:
    sys.exit(f"ERROR no instances in {arguments.database}")
unmatched = cell_count[UNMATCHED] + macro_count[UNMATCHED]

# COUNTS

print(f"{'unit':<30} {'cells':>8} {'macros':>6} {'share':>7}")
for index, unit in enumerate(UNITS):
    share = 100.0 * (cell_count[index] + macro_count[index]) / total
    print(f"{unit[0]:<30} {cell_count[index]:>8,} {macro_count[index]:>6} {share:>6.2f}%")
print(f"{'total':<30} {sum(cell_count.values()):>8,} {sum(macro_count.values()):>6}")
print(f"unmatched: {unmatched} of {total} instances ({100.0 * unmatched / total:.2f}%)")

if unmatched > UNMATCHED_LIMIT * total:
    sys.exit(f"ERROR {unmatched} instances match no unit, more than {100 * UNMATCHED_LIMIT:.0f}%")

# DRAWING

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell(block.getName())
font = kdb.TextGenerator.default_generator()
layers = []  # layer, fill, frame, hollow, frame width; drawn in this order


def new_layer(fill, frame=None, hollow=False, frame_width=1):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, fill if frame is None else frame, hollow, frame_width))
    return top.shapes(index)


def box(x1, y1, x2, y2):
    return kdb.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def glyphs(string, size):
    return font.text(string, layout.dbu, size / (font.height() * font.dbu()))


def text_length(string, size):
    return glyphs(string, size).bbox().width() * layout.dbu


def text(shapes, string, x, y, size, anchor="left", rotate=False):
    region = glyphs(string, size)
    extent = region.bbox()
    shift = {"left": 0, "centre": -extent.width() // 2}[anchor]
    region.transform(kdb.Trans(shift, -extent.height() // 2))
    if rotate:
        region.transform(kdb.Trans(kdb.Trans.R90))
    region.transform(kdb.Trans(int(round(x / layout.dbu)), int(round(y / layout.dbu))))
    shapes.insert(region)


order = sorted(range(len(UNITS)), key=lambda index: (UNITS[index][0] not in NEUTRAL) + (UNITS[index][0] in ON_TOP))
for index in order:
    shapes = new_layer(UNITS[index][2])
    for x1, y1, x2, y2 in cells[index]:
        shapes.insert(box(x1, y1, x2, y2))

# MACROS AND DIE

macro_fill = {unit: new_layer(UNITS[unit][2]) for unit in sorted({unit for unit, _, _ in macros})}
macro_outline = new_layer(OUTLINE, hollow=True, frame_width=2)
macro_names = new_layer(0xffffff)
for unit, name, (x1, y1, x2, y2) in macros:
    macro_fill[unit].insert(box(x1, y1, x2, y2))
    macro_outline.insert(box(x1, y1, x2, y2))
    for pattern, form in MACRO_LABELS:
        found = re.search(pattern, name)
        if found:
            size = min(3.0, 0.4 * (x2 - x1))
            text(macro_names, form.format(found.group(1).upper()), (x1 + x2) / 2, (y1 + y2) / 2, size, "centre")
            break

new_layer(OUTLINE, hollow=True, frame_width=2).insert(box(0, 0, width, height))

# PINS

tick = 4.0
label_size = 3.0
inputs = new_layer(INPUT_PIN)
outputs = new_layer(OUTPUT_PIN)
sides = {"west": [], "east": [], "north": [], "south": []}

for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = outputs if terminal.getIoType() == "OUTPUT" else inputs
    for pin in terminal.getBPins():
        for pin_box in pin.getBoxes():
            x1, y1, x2, y2 = microns(pin_box)
            distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            side = min(distances, key=distances.get)
            if side == "west":
                shapes.insert(box(-tick, y1 - 0.1, 0, y2 + 0.1))
            elif side == "east":
                shapes.insert(box(width, y1 - 0.1, width + tick, y2 + 0.1))
            elif side == "south":
                shapes.insert(box(x1 - 0.1, -tick, x2 + 0.1, 0))
            else:
                shapes.insert(box(x1 - 0.1, height, x2 + 0.1, height + tick))
            centre = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
            sides[side].append((centre, terminal.getName()))


def buses(pins):
    bits = {}
    for _, name in sorted(pins):
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            bits.setdefault(name, [])
    return ", ".join(f"{base}[{max(values)}:{min(values)}]" if values else base for base, values in bits.items())


lettering = new_layer(OUTLINE)
gap = tick + 1.0 + label_size / 2
for side, pins in sides.items():
    if not pins:
        continue

    # Each side gets one label, centred on its pins but kept within the die
    string = buses(pins)
    middle = (min(centre for centre, _ in pins) + max(centre for centre, _ in pins)) / 2
    length = height if side in ("west", "east") else width
    half = text_length(string, label_size) / 2
    middle = min(max(middle, half), length - half)

    if side == "west":
        text(lettering, string, -gap, middle, label_size, "centre", rotate=True)
    elif side == "east":
        text(lettering, string, width + gap, middle, label_size, "centre", rotate=True)
    elif side == "north":
        text(lettering, string, middle, height + gap, label_size, "centre")
    else:
        text(lettering, string, middle, -gap, label_size, "centre")

# TITLE AND LEGEND

margin = 2 * gap
title = arguments.label or os.path.basename(arguments.database)
text(lettering, f"{block.getName()} placement by unit, {title}", -margin, height + 2 * gap + 3.0, 4.0)

entries = [[] for _ in COLUMNS]
for index, (name, column, colour, _) in enumerate(UNITS):
    entries[column].append((colour, f"{name} {cell_count[index] + macro_count[index]:,}"))
entries[-1].append((INPUT_PIN, "input pin"))
entries[-1].append((OUTPUT_PIN, "output pin"))

# The legend text shrinks until its columns fit the picture width
size = 3.0
while True:
    columns = [
        max(text_length(heading, 1.1 * size), *(text_length(string, size) + 1.6 * size for _, string in column)) + 3 * size
        for heading, column in zip(COLUMNS, entries)
    ]
    if sum(columns) <= width + 2 * margin or size < 1.5:
        break
    size -= 0.1

legend_top = -2 * gap - 2.0
x = -margin
swatches = {}
for heading, column, column_width in zip(COLUMNS, entries, columns):
    text(lettering, heading, x, legend_top, 1.1 * size)
    for row, (colour, string) in enumerate(column, start=1):
        y = legend_top - 1.6 * size * row
        if colour not in swatches:
            swatches[colour] = new_layer(colour, frame=OUTLINE)
        swatches[colour].insert(box(x, y - 0.5 * size, x + size, y + 0.5 * size))
        text(lettering, string, x + 1.6 * size, y, size)
    x += column_width

# RENDER

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
handle = view.create_layout(True)
view.cellview(handle).layout().assign(layout)
view.cellview(handle).cell = view.cellview(handle).layout().top_cell()

for index, fill, frame, hollow, frame_width in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@{handle + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
if os.path.exists(arguments.png):
    os.remove(arguments.png)
extent = view.cellview(handle).layout().top_cell().dbbox().enlarged(2.0, 2.0)
view.save_image_with_options(
    arguments.png,
    arguments.width,
    int(arguments.width * extent.height() / extent.width()),
    linewidth=0,
    oversampling=2,
    resolution=0,
    target=extent,
    monochrome=False,
)
if not os.path.isfile(arguments.png):
    sys.exit(f"ERROR no image written to {arguments.png}")
print(f"wrote {arguments.png}")
