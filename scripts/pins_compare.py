#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_file import SUPPLY_USES, Abstract, LefError, Pin, read_abstract, read_lef_text  # noqa: E402

FIXED = {"FIRM", "LOCKED"}   # DEF FIXED reads back as FIRM


# DATABASE

# A database is read into the same form as an abstract. Its pins keep their
# placement status, which an abstract does not carry.
def read_database(path):
    import odb
    if not os.path.isfile(path):
        raise LefError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise LefError(f"{path} holds no block")
    block = db.getChip().getBlock()

    abstract = Abstract(path)
    abstract.units = block.getDbUnitsPerMicron()
    abstract.macro = block.getName()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        raise LefError(f"{path}: the die does not start at the origin")
    abstract.size = (die.xMax(), die.yMax())
    abstract.status = {}

    for bterm in block.getBTerms():
        pin = Pin(bterm.getName())
        pin.direction = bterm.getIoType()
        if bterm.getSigType() in SUPPLY_USES:
            pin.use = bterm.getSigType()
        statuses = set()
        for bpin in bterm.getBPins():
            statuses.add(bpin.getPlacementStatus())
            port = []
            for shape in bpin.getBoxes():
                if shape.getTechLayer() is None:
                    raise LefError(f"{path}: pin {pin.name} has a shape on no layer")
                port.append((shape.getTechLayer().getName(),
                             (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            pin.ports.append(port)
        abstract.pins[pin.name] = pin
        abstract.status[pin.name] = ",".join(sorted(statuses)) or "UNPLACED"
    return abstract


def read_any(path, commit):
    if path.endswith(".odb"):
        if commit:
            raise LefError("a database cannot be read from a commit")
        return read_database(path)
    source = f"{path} at {commit}" if commit else path
    return read_abstract(read_lef_text(path, commit), source)


def needs_openroad(paths):
    if not any(path.endswith(".odb") for path in paths):
        return False
    try:
        import odb  # noqa: F401
    except ImportError:
        return True
    return False


# SHAPES IN MICRONS

# Both sides are compared in microns, so that a database at another grid than
# its abstract compares equal where the shapes are the same
def shapes_of(abstract, pin):
    units = Decimal(abstract.units)
    shapes = []
    for port in pin.ports:
        for layer, rectangle in port:
            shapes.append((layer, tuple(Decimal(value) / units for value in rectangle)))
    return sorted(shapes)


def show(value):
    text = format(value, "f")
    return text.rstrip("0").rstrip(".") if "." in text else text


def show_shapes(shapes):
    if not shapes:
        return "no shape"
    return "; ".join(f"{layer} ({' '.join(show(value) for value in rectangle)})" for layer, rectangle in shapes)


def layer_counts(abstract, pin):
    return Counter(layer for layer, rectangle in shapes_of(abstract, pin))


def show_counts(counts):
    return ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items())) or "none"


# SIGNAL PINS

def compare_pins(reference, candidate):
    differences = Counter()
    reference_pins = reference.signal_pins()
    candidate_pins = candidate.signal_pins()

    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins:
            pin = reference_pins[name]
            print(f"MISSING {name}: {pin.direction} {show_shapes(shapes_of(reference, pin))}")
            differences["missing"] += 1
            continue
        if name not in reference_pins:
            pin = candidate_pins[name]
            print(f"EXTRA {name}: {pin.direction} {show_shapes(shapes_of(candidate, pin))}")
            differences["extra"] += 1
            continue

        before = reference_pins[name]
        after = candidate_pins[name]
        if before.direction != after.direction:
            print(f"CHANGED {name}: direction {before.direction} -> {after.direction}")
            differences["changed"] += 1

        old_shapes = shapes_of(reference, before)
        new_shapes = shapes_of(candidate, after)
        if old_shapes != new_shapes:
            old_layers = [layer for layer, rectangle in old_shapes]
            new_layers = [layer for layer, rectangle in new_shapes]
            if old_layers == new_layers and len(old_shapes) == 1:
                old_box = old_shapes[0][1]
                new_box = new_shapes[0][1]
                shift = f"{show(new_box[0] - old_box[0])} {show(new_box[1] - old_box[1])}"
                print(f"MOVED {name}: {show_shapes(old_shapes)} -> {show_shapes(new_shapes)}, shifted by {shift} um")
                differences["moved"] += 1
            else:
                print(f"CHANGED {name}: {show_shapes(old_shapes)} -> {show_shapes(new_shapes)}")
                differences["changed"] += 1

    for abstract in (reference, candidate):
        if abstract.status is None:
            continue
        for name in sorted(abstract.signal_pins()):
            if abstract.status[name] not in FIXED:
                print(f"UNFIXED {name}: {abstract.status[name]} in {abstract.source}")
                differences["unfixed"] += 1
    return differences


# THE REST OF THE ABSTRACT

# Outline, obstructions and supply pins are reported but do not fail the
# comparison, since a new base is expected to change them
def report_rest(reference, candidate):
    notes = 0
    old_size = tuple(Decimal(value) / reference.units for value in reference.size)
    new_size = tuple(Decimal(value) / candidate.units for value in candidate.size)
    if old_size != new_size:
        print(f"NOTE size {show(old_size[0])} x {show(old_size[1])} -> {show(new_size[0])} x {show(new_size[1])} um")
        notes += 1

    databases = [abstract.source for abstract in (reference, candidate) if abstract.status is not None]
    if databases:
        print(f"NOTE obstructions not compared: {', '.join(databases)} is a database")
        notes += 1
    else:
        for layer in sorted(set(reference.obstructions) | set(candidate.obstructions)):
            old = sorted(reference.obstructions.get(layer, []))
            new = sorted(candidate.obstructions.get(layer, []))
            old_microns = [tuple(Decimal(value) / reference.units for value in box) for box in old]
            new_microns = [tuple(Decimal(value) / candidate.units for value in box) for box in new]
            if old_microns == new_microns:
                continue
            if len(old) == len(new):
                print(f"NOTE obstruction {layer}: {len(old)} rectangles in both, shapes differ")
            else:
                print(f"NOTE obstruction {layer}: {len(old)} -> {len(new)} rectangles")
            notes += 1

    old_supplies = reference.supply_pins()
    new_supplies = candidate.supply_pins()
    for name in sorted(set(old_supplies) | set(new_supplies)):
        if name not in new_supplies:
            print(f"NOTE supply {name}: only in {reference.source}")
        elif name not in old_supplies:
            print(f"NOTE supply {name}: only in {candidate.source}")
        else:
            old_shapes = shapes_of(reference, old_supplies[name])
            new_shapes = shapes_of(candidate, new_supplies[name])
            if old_shapes == new_shapes:
                continue
            old_counts = show_counts(layer_counts(reference, old_supplies[name]))
            new_counts = show_counts(layer_counts(candidate, new_supplies[name]))
            if old_counts == new_counts:
                print(f"NOTE supply {name}: {old_counts} rectangles in both, shapes differ")
            else:
                print(f"NOTE supply {name}: {old_counts} -> {new_counts} rectangles")
        notes += 1

    if notes == 0:
        print("NOTE size, obstructions and supply pins are the same")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract LEF, or database (.odb)")
    parser.add_argument("candidate", help="abstract LEF, or database (.odb)")
    parser.add_argument("--commit", help="read the reference LEF from this commit")
    arguments = parser.parse_args()

    # Only OpenROAD's own Python reads a database. A crash there prints no
    # verdict, so the end of its error output is shown instead.
    if needs_openroad([arguments.reference, arguments.candidate]):
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-python", "-exit",
                   os.path.abspath(__file__)] + sys.argv[1:]
        try:
            result = subprocess.run(command, capture_output=True, text=True)
        except OSError as error:
            print(f"pins_compare: FAIL, cannot start openroad: {error.strerror}")
            sys.exit(2)
        print(result.stdout.rstrip())
        verdicts = [line for line in result.stdout.splitlines() if line.startswith("pins_compare: ")]
        if not verdicts:
            print("\n".join(result.stderr.strip().splitlines()[-5:]))
            print(f"pins_compare: FAIL, openroad stopped with code {result.returncode}")
            sys.exit(2)
        sys.exit(result.returncode if result.returncode else (0 if " PASS" in verdicts[-1] else 1))

    try:
        reference = read_any(arguments.reference, arguments.commit)
        candidate = read_any(arguments.candidate, None)
    except LefError as error:
        print(f"pins_compare: FAIL, {error}")
        sys.exit(2)

    differences = compare_pins(reference, candidate)
    report_rest(reference, candidate)

    counts = f"{len(reference.signal_pins())} signal pins against {len(candidate.signal_pins())}"
    if sum(differences.values()):
        kinds = ", ".join(f"{differences[kind]} {kind}" for kind in ("moved", "missing", "extra", "changed", "unfixed"))
        print(f"pins_compare: FAIL, {counts}: {kinds}")
        sys.exit(1)
    print(f"pins_compare: PASS, {counts}, equal in name, direction, layer and rectangle")


if __name__ == "__main__":
    main()
