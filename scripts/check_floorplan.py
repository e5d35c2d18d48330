import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
TOP_LAYER = "M7"
LEGAL_ORIENTATIONS = {"R0", "R180", "MX", "MY"}
WEST_FACING = {"R0", "MX"}
MINIMUM_HALO_X = 2.0   # room for the M4 pin escape
MINIMUM_HALO_Y = 1.0
MAXIMUM_FANOUT = 32
SUPPLIES = ("VDD", "VSS")

# Keys of this check's rows in signoff/pending, one for each kind of failure
KEYS = (
    "die_aspect", "start_utilization", "routing_layer", "macro_halo", "pin_layer", "supply_layer",
    "pin_side", "macro_placement", "macro_orientation", "macro_facing", "macro_overlap", "keep_out",
    "region_density", "supply_connection", "scan_chain", "scan_coverage", "scan_enable",
)

# Chains 0 to 2 hold the clk_mod family and chain 3 the ring node
CHAIN_CLOCKS = {0: "clk_mod", 1: "clk_mod", 2: "clk_mod", 3: "clk_ring"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB)")

# Regions as fractions of the core width, west to east, with their density limits
REGIONS = [
    ("west", 0.00, 0.15, 0.70),
    ("middle", 0.15, 0.50, 0.70),
    ("east", 0.50, 1.00, 0.62),
]

SIDES = [
    ("west", re.compile(r"^(clk_mod|rst_mod_n|mod_data)")),
    ("east", re.compile(r"^bb_")),
    ("north", re.compile(r"^(clk_ring|rst_ring_n|ring_)")),
    ("south", re.compile(r"^scan_")),
]

failures = []


# A failure without a key (the pending list itself) can never be listed
def fail(key, message):
    failures.append((key, message))
    print(f"FAIL {key}: {message}" if key else f"FAIL {message}")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


# The database lives as long as its Tech object, so both are kept
def load_design(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def cell_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def check_outline(synth_block, block):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        fail("die_aspect", f"die aspect {aspect:.3f}, target {ASPECT}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = cell_area(synth_block) / core_area
    print(f"starting utilization {100 * utilization:.1f}% (synthesized cells and macros over the core)")
    # A start below 54% misses the target as much as one above it. The outline
    # is held for the chip top's pins, so a smaller netlist fails here and its
    # miss is listed in signoff/pending.
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("start_utilization", f"starting utilization {100 * utilization:.1f}%, "
             f"target {100 * UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
    return core


def check_settings(settings):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_LAYER:
        fail("routing_layer", f"MAX_ROUTING_LAYER is {top}, must be {TOP_LAYER}")
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    if halo_x < MINIMUM_HALO_X or halo_y < MINIMUM_HALO_Y:
        fail("macro_halo", f"macro halo {halo_x} x {halo_y} um is below {MINIMUM_HALO_X} x {MINIMUM_HALO_Y}")
    return halo_x, halo_y


def check_layers(db, block):
    tech = db.getTech()
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if layer.getRoutingLevel() > top_level:
                    fail("pin_layer", f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    fail("supply_layer", f"supply {net.getName()} has a shape on {layer.getName()}")
                    break


def check_pins(block):
    die = box(block, block.getDieArea())
    edges = {"west": (0, die[0]), "east": (2, die[2]), "south": (1, die[1]), "north": (3, die[3])}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for side, pattern in SIDES if pattern.match(name)), None)
        if side is None:
            fail("pin_side", f"port {name} belongs to no side")
            continue
        pins = bterm.getBPins()
        if not pins:
            fail("pin_side", f"port {name} is not placed")
            continue
        index, edge = edges[side]
        for pin in pins:
            shape = box(block, pin.getBBox())
            if abs(shape[index] - edge) > 0.001:
                fail("pin_side", f"port {name} is not on the {side} edge")


def connected_centre(block, inst):
    """Mean x of the logic on the macro's signal nets, each net counted once.

    The clock and wide fanout nets say nothing about where the pins' own logic
    sits, so they are left out.
    """
    centres = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or iterm.getMTerm().getSigType() == "CLOCK":
            continue
        others = [other.getInst() for other in net.getITerms() if other.getInst().getId() != inst.getId()]
        if not others or len(others) > MAXIMUM_FANOUT:
            continue
        xs = [microns(block, cell.getLocation()[0]) for cell in others if not cell.getMaster().isBlock()]
        if xs:
            centres.append(sum(xs) / len(xs))
    return sum(centres) / len(centres) if centres else None


def check_macros(block, core, halo_x, halo_y, legalized):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"{len(macros)} macros")
    keep_outs = []
    for inst in macros:
        name = inst.getName()
        orientation = inst.getOrient()
        shape = box(block, inst.getBBox())
        if not inst.isPlaced():
            fail("macro_placement", f"macro {name} is not placed")
            continue
        if orientation not in LEGAL_ORIENTATIONS:
            fail("macro_orientation", f"macro {name} is in {orientation}")
            continue
        if shape[0] < core[0] - 0.001 or shape[1] < core[1] - 0.001 or \
                shape[2] > core[2] + 0.001 or shape[3] > core[3] + 0.001:
            fail("macro_placement", f"macro {name} leaves the core")
        centre = connected_centre(block, inst)
        facing = "west" if orientation in WEST_FACING else "east"
        middle = (shape[0] + shape[2]) / 2
        logic = "none" if centre is None else f"{centre:.1f}"
        print(f"macro {name} at x {shape[0]:.1f} in {orientation}, pins face {facing}, logic at x {logic}")
        if centre is None:
            fail("macro_facing", f"macro {name} has no connected logic")
        elif (facing == "west") != (centre < middle):
            fail("macro_facing", f"macro {name} faces {facing} but its logic lies to the other side")
        keep_outs.append((name, (shape[0] - halo_x, shape[1] - halo_y, shape[2] + halo_x, shape[3] + halo_y)))

    for index, (name, area) in enumerate(keep_outs):
        for other, other_area in keep_outs[index + 1:]:
            if overlap(box(block, block.findInst(name).getBBox()),
                       box(block, block.findInst(other).getBBox())) > 0:
                fail("macro_overlap", f"macros {name} and {other} overlap")

    # Rows are cut around each keep-out, so no cell can be legalized into one.
    # Before legalization the cells themselves are judged by nothing else.
    for row in block.getRows():
        shape = box(block, row.getBBox())
        for name, area in keep_outs:
            if overlap(shape, area) > 1e-6:
                fail("keep_out", f"row {row.getName()} enters the keep-out of {name}")
                break
    if not legalized:
        return keep_outs
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        shape = box(block, inst.getBBox())
        for name, area in keep_outs:
            if overlap(shape, area) > 0:
                fail("keep_out", f"cell {inst.getName()} lies in the keep-out of {name}")
                break
    return keep_outs


def report_density(block, core, keep_outs):
    width = core[2] - core[0]
    for region, start, end, limit in REGIONS:
        area = (core[0] + start * width, core[1], core[0] + end * width, core[3])
        free = (area[2] - area[0]) * (area[3] - area[1])
        for name, keep_out in keep_outs:
            free -= overlap(area, keep_out)
        used = 0.0
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            used += overlap(area, box(block, inst.getBBox()))
        density = used / free
        print(f"region {region:6s} {area[0]:7.1f} to {area[2]:7.1f} um: "
              f"{used:8.0f} of {free:8.0f} um2 free, density {100 * density:.1f}%")
        if density > limit:
            fail("region_density", f"{region} region density {100 * density:.1f}% above {100 * limit:.0f}%")


def check_supplies(design):
    # Standard cells reach the rails only once legalized, so the grid is judged
    # with the fixed instances alone (macros and taps)
    for net in SUPPLIES:
        result = design.evalTclString(f"check_power_grid -floorplanning -net {net}")
        if result.strip() != "1":
            fail("supply_connection", f"supply {net} is not connected in one piece ({result.strip()})")
        else:
            print(f"supply {net} connected")


def driver_port(net, through):
    """The input port that drives the net through cells whose masters match."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = next((pin for pattern, pin in through if pattern.match(master)), None)
        if pin is None:
            return None
        net = inst.findITerm(pin).getNet()
    return None


def next_scan_inputs(net):
    """Scan inputs that the net reaches directly or through buffers."""
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.match(master) and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif PASS_THROUGH.match(master):
                nets.append(inst.findITerm("Y").getNet())
    return found


def feeds_port(net, port, depth=4):
    """True when the port is driven from the net within a few gates."""
    frontier = [port.getNet()]
    for _ in range(depth):
        if any(candidate is not None and candidate.getId() == net.getId() for candidate in frontier):
            return True
        inputs = []
        for candidate in frontier:
            driver = candidate.getFirstOutput() if candidate is not None else None
            if driver is None or driver.getInst().getMaster().isSequential():
                continue
            inputs += [iterm.getNet() for iterm in driver.getInst().getITerms()
                       if iterm.getIoType() == "INPUT" and iterm.getNet() is not None]
        frontier = inputs
    return any(candidate is not None and candidate.getId() == net.getId() for candidate in frontier)


def check_chains(block):
    clock_path = [(re.compile(r"^ICG"), "CLK"), (re.compile(r"^BUF"), "A")]
    enable_path = [(re.compile(r"^BUF"), "A")]
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    chained = set()
    for chain, clock in CHAIN_CLOCKS.items():
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None or scan_out.getNet() is None:
            fail("scan_chain", f"chain {chain} has no connected scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        length = 0
        wrong_clock = 0
        while True:
            following = next_scan_inputs(net)
            if not following:
                break
            if len(following) > 1:
                fail("scan_chain", f"chain {chain} forks after {length} flops")
                break
            inst = following[0]
            if inst.getId() in chained:
                fail("scan_chain", f"chain {chain} reaches {inst.getName()} a second time")
                break
            chained.add(inst.getId())
            length += 1
            if driver_port(inst.findITerm("CLK").getNet(), clock_path) != clock:
                wrong_clock += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                fail("scan_chain", f"chain {chain} ends on {inst.getName()}, whose QN is open")
                break
        print(f"chain {chain}: {length} flops from scan_in[{chain}]")
        if length == 0:
            fail("scan_chain", f"chain {chain} is empty")
        elif net is not None and not feeds_port(net, scan_out):
            fail("scan_chain", f"chain {chain} does not reach scan_out[{chain}]")
        if wrong_clock:
            fail("scan_chain", f"chain {chain} holds {wrong_clock} flops not clocked from {clock}")

    unchained = [inst.getName() for inst in flops if inst.getId() not in chained]
    print(f"{len(flops)} scan flops, {len(chained)} on the chains")
    if unchained:
        fail("scan_coverage", f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    unenabled = [inst.getName() for inst in flops
                 if driver_port(inst.findITerm("SE").getNet(), enable_path) != "scan_en"]
    if unenabled:
        fail("scan_enable", f"{len(unenabled)} scan flops are not enabled from scan_en, for example {unenabled[0]}")


def read_pending(path):
    """This check's rows of the open-items list, as {key: reason}.

    Every row must hold a key and a reason of three words or more, as signoff
    reads them. Keys with a colon are signoff's own, and other keys without
    one belong to the project's other checks.
    """
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(None, f"cannot read the pending list {path} ({error.strerror})")
        return {}
    rows = {}
    seen = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, reason = (line.split(None, 1) + [""])[:2]
        reason = reason.strip()
        if len(reason.split()) < 3:
            fail(None, f"{path} line {number}: row {key} has no reason of three words or more")
        elif key in seen:
            fail(None, f"{path} line {number}: row {key} is listed twice")
        elif ":" not in key and key in KEYS:
            rows[key] = reason
        seen.add(key)
    return rows


# A failure is open when a row with its exact key stands in the pending list.
# A row of this check under which nothing fails is a failure itself.
def judge(path):
    rows = read_pending(path)
    failed_keys = {key for key, message in failures}
    for key in rows:
        if key not in failed_keys:
            fail(None, f"nothing fails under the pending row {key}: remove the row")

    listed = [(key, message) for key, message in failures if key in rows]
    for key, message in listed:
        print(f"failed and listed {key}: {message} [open: {rows[key]}]")
    unlisted = len(failures) - len(listed)
    if unlisted:
        print(f"FLOORPLAN CHECK FAILED: {unlisted} problems not listed in {path}, {len(listed)} listed")
        sys.stdout.flush()
        os._exit(1)
    if listed:
        print(f"FLOORPLAN CHECK OPEN: {len(listed)} problems, each listed in {path}")
    else:
        print("FLOORPLAN CHECK PASSED")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized database")
    parser.add_argument("--placed", required=True, help="placed database, from global placement on")
    parser.add_argument("--legalized", action="store_true", help="the cells are legalized, so each is held to the keep-outs")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    synth_db, synth_block = load(arguments.synth)
    tech, design = load_design(arguments.placed)
    db = tech.getDB()
    block = design.getBlock()

    core = check_outline(synth_block, block)
    halo_x, halo_y = check_settings(settings)
    check_layers(db, block)
    check_pins(block)
    keep_outs = check_macros(block, core, halo_x, halo_y, arguments.legalized)
    report_density(block, core, keep_outs)
    check_supplies(design)
    check_chains(block)

    judge(arguments.pending)


main()
