#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as kdb

# LAYER CLASSES

# Names follow the ASAP7 platform's KLayout layer table, and DIEAREA the LEF
# and DEF layer map of its technology file. Every layer and datatype found in
# either GDS must be in exactly one of the three tables below, or the
# comparison fails.

CELL_LAYERS = "drawn only inside the standard cells"
PIN_LABELS = "the standard cells' pin shapes and labels"
ABOVE_ROUTING = "above MAX_ROUTING_LAYER (M7), where neither router nor grid draws"

# Compared flat, polygons and labels
COMPARED = {
    (1, 0): ("well", CELL_LAYERS),
    (1, 251): ("well pin", PIN_LABELS),
    (2, 0): ("fin", CELL_LAYERS),
    (3, 251): ("P_SUB pin", PIN_LABELS),
    (7, 0): ("Gate", CELL_LAYERS),
    (7, 2): ("Gate label", PIN_LABELS),
    (7, 3): ("Gate net", CELL_LAYERS),
    (7, 251): ("Gate pin", PIN_LABELS),
    (8, 0): ("Dummy", CELL_LAYERS),
    (10, 0): ("GCut", CELL_LAYERS),
    (11, 0): ("Active", CELL_LAYERS),
    (12, 0): ("Nselect", CELL_LAYERS),
    (13, 0): ("Pselect", CELL_LAYERS),
    (16, 0): ("LIG", CELL_LAYERS),
    (16, 2): ("LIG label", PIN_LABELS),
    (16, 3): ("LIG net", CELL_LAYERS),
    (16, 4): ("LIG blockage", CELL_LAYERS),
    (16, 251): ("LIG pin", PIN_LABELS),
    (17, 0): ("LISD", CELL_LAYERS),
    (17, 2): ("LISD label", PIN_LABELS),
    (17, 3): ("LISD net", CELL_LAYERS),
    (17, 4): ("LISD blockage", CELL_LAYERS),
    (17, 251): ("LISD pin", PIN_LABELS),
    (18, 0): ("V0", "the router's lowest via is V1, from M1 to M2"),
    (18, 4): ("V0 blockage", CELL_LAYERS),
    (18, 251): ("V0 pin", PIN_LABELS),
    (19, 2): ("M1 label", PIN_LABELS),
    (19, 3): ("M1 net", CELL_LAYERS),
    (19, 4): ("M1 blockage", CELL_LAYERS),
    (19, 251): ("M1 pin", PIN_LABELS),
    (75, 0): ("V7", ABOVE_ROUTING),
    (80, 0): ("M8", ABOVE_ROUTING),
    (80, 2): ("M8 label", ABOVE_ROUTING),
    (80, 251): ("M8 pin", ABOVE_ROUTING),
    (85, 0): ("V8", ABOVE_ROUTING),
    (90, 0): ("M9", ABOVE_ROUTING),
    (90, 2): ("M9 label", ABOVE_ROUTING),
    (90, 251): ("M9 pin", ABOVE_ROUTING),
    (95, 0): ("V9", ABOVE_ROUTING),
    (88, 0): ("SDT", CELL_LAYERS),
    (97, 0): ("SLVT", "threshold implant of the cells, so a swap of threshold voltage shows"),
    (98, 0): ("LVT", "threshold implant of the cells, so a swap of threshold voltage shows"),
    (99, 0): ("SRAMDRC", CELL_LAYERS),
    (100, 0): ("BOUNDARY", "cell outlines"),
    (101, 0): ("TEXT", CELL_LAYERS),
    (110, 0): ("SRAMVT", CELL_LAYERS),
    (235, 0): ("DIEAREA", "the die outline from the DEF"),
    (235, 5): ("Die Area", "the die outline"),
}

# The router draws no M1 wire (MIN_ROUTING_LAYER is M2), but each V1 via
# that it places is a via cell with an M1 enclosure. M1 is therefore compared
# with the via cells left out, which also leaves out the grid's own V1 arrays.
COMPARED_WITHOUT_VIAS = {
    (19, 0): ("M1", "cell wiring and pins, and the grid's M1 rails"),
}
VIA_CELLS = "VIA_*"

# Layers that the router may change, every datatype: the routing metals
# M2 to M7 (MIN_ROUTING_LAYER and MAX_ROUTING_LAYER) with their pins and
# labels, and the vias V1 to V6 between them. They are compared with their
# via cells and reported as the masks to be made again, but never judged.
ROUTING = {
    20: "M2", 21: "V1", 25: "V2", 30: "M3", 35: "V3", 40: "M4",
    45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7",
}

# READING

parser = argparse.ArgumentParser(
    description="XOR of an ECO's GDS against its base: judged on every layer that routing "
                "does not touch, reported on the routing and via layers")
parser.add_argument("base", help="GDS of the signed-off base")
parser.add_argument("eco", help="GDS after the metal-only ECO")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
args = parser.parse_args()
if not 1 <= args.threads <= 4:
    sys.exit("base_layers: --threads must be 1 to 4")

layouts = []
for path in (args.base, args.eco):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"base_layers: FAIL cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        sys.exit(f"base_layers: FAIL {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
base, eco = layouts

if base.dbu != eco.dbu:
    sys.exit(f"base_layers: FAIL database units differ, {base.dbu} against {eco.dbu}")

failures = []
if base.top_cell().name != eco.top_cell().name:
    failures.append(f"top cells differ: {base.top_cell().name} against {eco.top_cell().name}")


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


base_layers = layer_keys(base)
eco_layers = layer_keys(eco)
present = sorted(set(base_layers) | set(eco_layers))

# A GDS streamed without the cells' layouts would pass on empty layers
for key in ((7, 0), (100, 0)):
    for path, layers in ((args.base, base_layers), (args.eco, eco_layers)):
        if key not in layers:
            failures.append(f"{path} has no layer {key[0]}/{key[1]}, so its cells have no layout")


def shapes(layout, layers, key, flags, skip_vias):
    # A layer missing on one side is made empty there, and compares against nothing
    index = layers[key] if key in layers else layout.layer(kdb.LayerInfo(*key))
    iterator = layout.top_cell().begin_shapes_rec(index)
    iterator.shape_flags = flags
    if skip_vias:
        iterator.unselect_cells(VIA_CELLS)
    return iterator


def label_counts(iterator):
    labels = Counter()
    for text in kdb.Texts(iterator).each():
        labels[(text.string, text.x, text.y)] += 1
    return labels


def label_changes(key, skip_vias):
    base_labels = label_counts(shapes(base, base_layers, key, kdb.Shapes.STexts, skip_vias))
    eco_labels = label_counts(shapes(eco, eco_layers, key, kdb.Shapes.STexts, skip_vias))
    changes = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())
    return changes, sum(base_labels.values())


# A routing mask without shapes in either GDS fails, so that an empty stream
# never reads as SAME
routing = {}
for key in sorted(set(key for key in present if key[0] in ROUTING) | {(number, 0) for number in ROUTING}):
    name = ROUTING[key[0]] + {0: "", 2: " label", 251: " pin"}.get(key[1], f" {key[1]}")
    missing = []
    if key[1] == 0:
        for path, layout, layers in ((args.base, base, base_layers), (args.eco, eco, eco_layers)):
            if key not in layers or layout.top_cell().begin_shapes_rec(layers[key]).at_end():
                missing.append(path)
    routing[key] = (name, missing)


# POLYGONS, TILED

# The XOR sees each layer's merged shapes, so a resized cell shows only on the
# layers where it differs from what its neighbours already cover (a wider
# INVx2 in place of an INVx1 left BOUNDARY, Gate and well unchanged). Cells are
# compared one by one in signoff's frozen check.

compared = {}
for key in present:
    if key in COMPARED:
        compared[key] = (*COMPARED[key], False)
    elif key in COMPARED_WITHOUT_VIAS:
        compared[key] = (*COMPARED_WITHOUT_VIAS[key], True)

polygon_flags = kdb.Shapes.SAll & ~kdb.Shapes.STexts
processor = kdb.TilingProcessor()
processor.dbu = base.dbu
processor.tile_size(args.tile, args.tile)
processor.threads = args.threads
differences = {}
for number, (key, (name, reason, skip_vias)) in enumerate(compared.items()):
    processor.input(f"a{number}", shapes(base, base_layers, key, polygon_flags, skip_vias))
    processor.input(f"b{number}", shapes(eco, eco_layers, key, polygon_flags, skip_vias))
    differences[key] = kdb.Region()
    processor.output(f"o{number}", differences[key])
    # A layout smaller than one tile is processed whole, with no _tile
    processor.queue(f"var x = a{number} ^ b{number}; _output(o{number}, _tile ? (x & _tile) : x)")

removed = {}
added = {}
for number, (key, (name, missing)) in enumerate(routing.items()):
    if missing:
        continue
    processor.input(f"ra{number}", shapes(base, base_layers, key, polygon_flags, False))
    processor.input(f"rb{number}", shapes(eco, eco_layers, key, polygon_flags, False))
    removed[key] = kdb.Region()
    added[key] = kdb.Region()
    processor.output(f"removed{number}", removed[key])
    processor.output(f"added{number}", added[key])
    processor.queue(f"var r = ra{number} - rb{number}; var a = rb{number} - ra{number}; "
                    f"_output(removed{number}, _tile ? (r & _tile) : r); "
                    f"_output(added{number}, _tile ? (a & _tile) : a)")

try:
    processor.execute("GDS XOR")
except RuntimeError as error:
    sys.exit(f"base_layers: FAIL XOR did not complete: {error}")

# REPORT

for key in present:
    layer = f"{key[0]}/{key[1]}"
    if key in compared:
        name, reason, skip_vias = compared[key]
        region = differences[key].merged()
        area = region.area() * base.dbu * base.dbu
        changes, labels = label_changes(key, skip_vias)
        scope = "compared without via cells" if skip_vias else "compared"
        figures = f"{region.count()} polygons differ ({area:.6f} um2), {changes} of {labels} labels"
        if region.is_empty() and changes == 0:
            print(f"PASS  {layer:7} {name:13} {scope}: {figures}; {reason}")
        else:
            print(f"FAIL  {layer:7} {name:13} {scope}: {figures}; {reason}")
            failures.append(f"{layer} {name} differs")
            for box in list(region.each())[:5]:
                print(f"      at {box.bbox().to_dtype(base.dbu)}")
    elif key[0] not in ROUTING:
        print(f"FAIL  {layer:7} {'':13} layer not classified")
        failures.append(f"{layer} not classified")

# ROUTING AND VIA MASKS

masks = []
for key, (name, missing) in routing.items():
    layer = f"{key[0]}/{key[1]}"
    if missing:
        print(f"FAIL     {layer:7} {name:13} not compared: no shapes in {' or '.join(missing)}")
        failures.append(f"{layer} {name} cannot be compared")
        continue
    gone = removed[key].merged()
    new = added[key].merged()
    area = (gone.area() + new.area()) * base.dbu * base.dbu
    changes, labels = label_changes(key, False)
    figures = (f"{gone.count() + new.count()} polygons differ (added {new.count()}, removed {gone.count()}, "
               f"{area:.6f} um2), {changes} of {labels} labels")
    if gone.is_empty() and new.is_empty() and changes == 0:
        print(f"SAME     {layer:7} {name:13} {figures}")
        continue
    print(f"CHANGED  {layer:7} {name:13} {figures}")
    for box in (list(gone.each()) + list(new.each()))[:5]:
        print(f"         at {box.bbox().to_dtype(base.dbu)}")
    if not (gone.is_empty() and new.is_empty()) and ROUTING[key[0]] not in masks:
        masks.append(ROUTING[key[0]])

# Labels are not drawn on a mask, so a change of labels alone names none
masks.sort(key=lambda mask: int(mask[1:]) + (0.5 if mask[0] == "V" else 0))
print(f"base_layers: {len(masks)} of {len(set(ROUTING[key[0]] for key in removed))} routing and via masks changed"
      f"{' (' + ' '.join(masks) + ')' if masks else ''}, reported only")

if not compared:
    failures.append("no layer compared")
for failure in failures:
    print(f"base_layers: FAIL {failure}")
print(f"base_layers: {'FAIL' if failures else 'PASS'}, {len(compared)} layers compared, "
      f"{len(routing)} left out")
sys.exit(1 if failures else 0)
