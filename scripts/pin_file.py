#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
SUPPLY_USES = {"POWER", "GROUND"}


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"   # the LEF default
        self.ports = []       # each port is a list of (layer, rectangle)


class Abstract:
    def __init__(self, source):
        self.source = source
        self.units = None
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.status = None    # placement status by pin, for a database

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.use not in SUPPLY_USES}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.use in SUPPLY_USES}

    def microns(self, value):
        return format_microns(value, self.units)


def format_microns(value, units):
    text = format(Decimal(value) / Decimal(units), "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


# LEF READER

# Every line must match a statement known in its context. Anything else,
# such as a POLYGON, a VIA in a port or a property, stops the reader, because
# a pin it cannot read must never pass as compared.
HEADER = re.compile(r"^(VERSION\s+\S+|BUSBITCHARS\s+\S+|DIVIDERCHAR\s+\S+|NAMESCASESENSITIVE\s+\S+)\s*;$")
DATABASE = re.compile(r"^DATABASE\s+MICRONS\s+(\d+)\s*;$")
MACRO_STATEMENT = re.compile(r"^(FOREIGN|CLASS|SYMMETRY|SITE)\b.*;$")
ORIGIN = re.compile(r"^ORIGIN\s+(\S+)\s+(\S+)\s*;$")
SIZE = re.compile(r"^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;$")
PIN_STATEMENT = re.compile(r"^(DIRECTION|USE|SHAPE)\s+(\w+)\s*;$")
LAYER = re.compile(r"^LAYER\s+(\S+)\s*;$")
RECT = re.compile(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$")


def to_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise LefError(f"{where}: {text} is off the {units} per micron grid")
    return int(value)


def read_abstract(text, source):
    abstract = Abstract(source)
    context = ["library"]
    pin = None
    port = None
    layer = None

    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{source} line {number}"
        state = context[-1]

        if line == "END LIBRARY" and state == "library":
            context.pop()
            continue

        if state == "library":
            if HEADER.match(line):
                continue
            if line == "UNITS":
                context.append("units")
                continue
            found = re.match(r"^MACRO\s+(\S+)$", line)
            if found:
                if abstract.macro is not None:
                    raise LefError(f"{where}: a second MACRO {found.group(1)}")
                abstract.macro = found.group(1)
                context.append("macro")
                continue

        elif state == "units":
            found = DATABASE.match(line)
            if found:
                abstract.units = int(found.group(1))
                continue
            if line == "END UNITS":
                context.pop()
                continue

        elif state == "macro":
            if abstract.units is None:
                raise LefError(f"{where}: MACRO before UNITS DATABASE MICRONS")
            if MACRO_STATEMENT.match(line):
                continue
            found = ORIGIN.match(line)
            if found:
                if any(to_units(value, abstract.units, where) for value in found.groups()):
                    raise LefError(f"{where}: the origin is not 0 0")
                continue
            found = SIZE.match(line)
            if found:
                abstract.size = tuple(to_units(value, abstract.units, where) for value in found.groups())
                continue
            found = re.match(r"^PIN\s+(\S+)$", line)
            if found:
                name = found.group(1)
                if name in abstract.pins:
                    raise LefError(f"{where}: PIN {name} appears twice")
                pin = Pin(name)
                abstract.pins[name] = pin
                context.append("pin")
                continue
            if line == "OBS":
                layer = None
                context.append("obs")
                continue
            if line == f"END {abstract.macro}":
                context.pop()
                continue

        elif state == "pin":
            found = PIN_STATEMENT.match(line)
            if found:
                keyword, value = found.groups()
                if keyword == "DIRECTION":
                    pin.direction = value
                elif keyword == "USE":
                    pin.use = value
                continue
            if line == "PORT":
                port = []
                pin.ports.append(port)
                layer = None
                context.append("port")
                continue
            if line == f"END {pin.name}":
                context.pop()
                continue

        elif state in ("port", "obs"):
            found = LAYER.match(line)
            if found:
                layer = found.group(1)
                continue
            found = RECT.match(line)
            if found:
                if layer is None:
                    raise LefError(f"{where}: RECT before any LAYER")
                rectangle = tuple(to_units(value, abstract.units, where) for value in found.groups())
                if rectangle[0] >= rectangle[2] or rectangle[1] >= rectangle[3]:
                    raise LefError(f"{where}: empty or inverted rectangle")
                if state == "port":
                    port.append((layer, rectangle))
                else:
                    abstract.obstructions.setdefault(layer, []).append(rectangle)
                continue
            if line == "END":
                context.pop()
                continue

        raise LefError(f"{where}: cannot parse '{line}' in {state}")

    if context:
        raise LefError(f"{source}: ends inside {context[-1]}")
    if abstract.macro is None or abstract.size is None:
        raise LefError(f"{source}: no MACRO with a SIZE")
    for pin in abstract.pins.values():
        if pin.direction is None:
            raise LefError(f"{source}: PIN {pin.name} has no DIRECTION")
    return abstract


def read_lef_text(path, commit=None):
    if commit is None:
        try:
            return Path(path).read_text()
        except OSError as error:
            raise LefError(f"cannot read {path}: {error.strerror}")
    command = ["git", "-C", str(PROJECT), "show", f"{commit}:{path}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise LefError(f"cannot read {path} at commit {commit}: {result.stderr.strip()}")
    return result.stdout


def short_commit(commit):
    command = ["git", "-C", str(PROJECT), "rev-parse", "--short=7", f"{commit}^{{commit}}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise LefError(f"commit {commit} is not in this clone's history")
    return result.stdout.strip()


def routing_layers(tech_lef):
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        raise LefError(f"cannot read the technology LEF {tech_lef}: {error.strerror}")
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;", text, re.MULTILINE)
    if not layers:
        raise LefError(f"{tech_lef} defines no routing layer")
    return set(layers)


# PIN PLACES

def edge_of(rectangle, size):
    x_low, y_low, x_high, y_high = rectangle
    width, height = size
    edges = []
    if x_low == 0:
        edges.append("west")
    if x_high == width:
        edges.append("east")
    if y_high == height:
        edges.append("north")
    if y_low == 0:
        edges.append("south")
    return edges


def pin_places(abstract, layers):
    places = {"west": [], "east": [], "north": [], "south": []}
    for name, pin in abstract.signal_pins().items():
        shapes = [shape for port in pin.ports for shape in port]
        if len(shapes) != 1:
            raise LefError(f"{abstract.source}: PIN {name} has {len(shapes)} rectangles, not one")
        layer, rectangle = shapes[0]
        if layer not in layers:
            raise LefError(f"{abstract.source}: PIN {name} is on {layer}, which is no routing layer of the technology")

        x_low, y_low, x_high, y_high = rectangle
        if x_low < 0 or y_low < 0 or x_high > abstract.size[0] or y_high > abstract.size[1]:
            raise LefError(f"{abstract.source}: PIN {name} reaches outside the outline")
        edges = edge_of(rectangle, abstract.size)
        if len(edges) != 1:
            raise LefError(f"{abstract.source}: PIN {name} touches {len(edges)} edges of the outline, not one")

        # place_pin centres the shape on the location, so an odd width or
        # height would come out one database unit short
        width = x_high - x_low
        height = y_high - y_low
        if width % 2 or height % 2:
            raise LefError(f"{abstract.source}: PIN {name} has an odd size in database units")
        places[edges[0]].append((name, layer, rectangle))
    return places


# TCL FILE

def tcl_file(abstract, places, origin):
    microns = abstract.microns
    width, height = (microns(value) for value in abstract.size)
    lines = [
        f"# Generated by scripts/pin_file.py from {origin}.",
        "# Do not edit.",
        "",
        "# OUTLINE",
        "",
        "set block [ord::get_db_block]",
        "set die [$block getDieArea]",
        f"if {{[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != [ord::microns_to_dbu {width}]",
        f"        || [$die yMax] != [ord::microns_to_dbu {height}]}} {{",
        f'    error "die area differs from the abstract\'s {width} x {height} um"',
        "}",
        "",
        "# Each pin is read back after place_pin, so that a shape off by one database",
        "# unit or a pin left movable stops the floorplan",
        "proc place_fixed_pin {name layer location size box} {",
        "    place_pin -pin_name $name -layer $layer -location $location -pin_size $size",
        "    set bterm [[ord::get_db_block] findBTerm $name]",
        "    set pins [$bterm getBPins]",
        "    if {[llength $pins] != 1} {",
        '        error "pin $name has [llength $pins] shapes after place_pin"',
        "    }",
        "    set boxes [[lindex $pins 0] getBoxes]",
        "    set shape [lindex $boxes 0]",
        "    set placed [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]",
        "    set wanted [lmap value $box {ord::microns_to_dbu $value}]",
        "    if {[llength $boxes] != 1 || [[$shape getTechLayer] getName] ne $layer || $placed ne $wanted} {",
        '        error "pin $name landed at $placed on [[$shape getTechLayer] getName], not at $wanted on $layer"',
        "    }",
        "    if {[[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED}} {",
        '        error "pin $name is [[lindex $pins 0] getPlacementStatus], not fixed"',
        "    }",
        "}",
    ]

    for edge, pins in places.items():
        if not pins:
            continue
        lines += ["", f"# {edge.upper()} EDGE", ""]
        for name, layer, (x_low, y_low, x_high, y_high) in sorted(pins, key=lambda item: (item[2][0], item[2][1])):
            location = f"{microns((x_low + x_high) // 2)} {microns((y_low + y_high) // 2)}"
            size = f"{microns(x_high - x_low)} {microns(y_high - y_low)}"
            box = " ".join(microns(value) for value in (x_low, y_low, x_high, y_high))
            lines.append(f"place_fixed_pin {{{name}}} {layer} {{{location}}} {{{size}}} {{{box}}}")

    count = sum(len(pins) for pins in places.values())
    lines += [
        "",
        "# PORTS WITHOUT A PLACE",
        "",
        "# A port that the abstract does not list would be left to the IO placer",
        "# and change the block's footprint, so it stops the floorplan instead",
        "set missing {}",
        "foreach bterm [$block getBTerms] {",
        "    if {[$bterm getSigType] in {POWER GROUND}} continue",
        "    if {[llength [$bterm getBPins]] == 0} {",
        "        lappend missing [$bterm getName]",
        "    }",
        "}",
        "if {[llength $missing] > 0} {",
        '    error "ports without a place in the abstract: $missing"',
        "}",
        f'puts "Pins: {count} placed and fixed from {origin}"',
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract LEF, a path in the repository when --commit is given")
    parser.add_argument("--commit", help="read the LEF from this commit instead of the work tree")
    parser.add_argument("--release", help="release whose abstract it is, for the generated file's first line")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        text = read_lef_text(arguments.lef, arguments.commit)
        source = f"{arguments.lef} at {arguments.commit}" if arguments.commit else arguments.lef
        abstract = read_abstract(text, source)
        places = pin_places(abstract, routing_layers(arguments.tech_lef))
        origin = arguments.lef
        if arguments.commit:
            origin = f"commit {short_commit(arguments.commit)}, {arguments.lef}"
        if arguments.release:
            origin = f"release {arguments.release}'s abstract ({origin})"
        Path(arguments.output).write_text(tcl_file(abstract, places, origin))
    except LefError as error:
        print(f"pin_file: {error}", file=sys.stderr)
        sys.exit(1)

    count = sum(len(pins) for pins in places.values())
    print(f"pin_file: {count} signal pins of {abstract.macro} written to {arguments.output}")


if __name__ == "__main__":
    main()
