import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy
import odb

GRID_COLUMNS = 10
GRID_ROWS = 8
DISTANCE_LIMIT = 15.0   # um, logic cell centre to the nearest cluster centre
ROOT_CLEARANCE = 2.0    # um, spare cell to the box of the root clock gates
SHOWN_PER_KIND = 3

# The planned cluster, held here and not read from the flow script: master and
# input pins tied high for each cell. Every other input is tied low, the clock
# pins included.
CLUSTER = {
    "flop": ("DFFHQNx1_ASAP7_75t_L", set()),
    "nand_0": ("NAND2x1_ASAP7_75t_R", {"A", "B"}),
    "nand_1": ("NAND2x1_ASAP7_75t_R", {"A", "B"}),
    "nor_0": ("NOR2x1_ASAP7_75t_R", set()),
    "nor_1": ("NOR2x1_ASAP7_75t_R", set()),
    "inv_0": ("INVx1_ASAP7_75t_R", set()),
    "inv_1": ("INVx1_ASAP7_75t_R", set()),
    "tie_low": ("TIELOx1_ASAP7_75t_L", set()),
    "flop_reset": ("DFFASRHQNx1_ASAP7_75t_L", {"SETN", "RESETN"}),
    "buffer": ("BUFx2_ASAP7_75t_R", set()),
    "aoi22": ("AOI22x1_ASAP7_75t_R", {"A1", "A2", "B1", "B2"}),
    "oai22": ("OAI22x1_ASAP7_75t_R", set()),
    "xor2": ("XOR2x2_ASAP7_75t_R", set()),
    "tie_high": ("TIEHIx1_ASAP7_75t_L", set()),
}
TIES = {"low": "tie_low", "high": "tie_high"}   # tie cell of each level, driving spare_<column>_<row>_<level>

ROOT_GATES = [f"u_clock_root/u_gate_{branch}/u_icg" for branch in ("full", "half", "quarter", "control")]
SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

problems = []
kinds = Counter()
listed = {}   # instance to {pin: net name, or None for a pin left open} after the edit list


def problem(kind, message):
    problems.append(message)
    kinds[kind] += 1
    if kinds[kind] <= SHOWN_PER_KIND:
        print(f"  {message}")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_halo(path):
    settings = {}
    for line in open(path):
        found = re.match(r"^\s*export\s+(MACRO_ROWS_HALO_[XY])\s*\??=\s*(\S+)", line)
        if found:
            settings[found.group(1)] = float(found.group(2))
    if len(settings) != 2:
        fail(f"{path} sets no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y")
    return settings["MACRO_ROWS_HALO_X"], settings["MACRO_ROWS_HALO_Y"]


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == direction
            and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def gap(first, second):
    """Distance between two boxes, 0 where they touch or overlap."""
    dx = max(0, second.xMin() - first.xMax(), first.xMin() - second.xMax())
    dy = max(0, second.yMin() - first.yMax(), first.yMin() - second.yMax())
    return (dx * dx + dy * dy) ** 0.5


# EDIT LIST

def read_edits(path):
    """Net of every pin that the edit list rewires, as the list leaves it."""
    pins = defaultdict(dict)
    edits = 0
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        shape = (fields[0], len(fields))
        if shape == ("connect", 4):
            pins[fields[1]][fields[2]] = fields[3]
        elif shape == ("disconnect", 3):
            pins[fields[1]][fields[2]] = None
        elif shape != ("create_net", 2):
            fail(f"{path} line {number} not understood: {text}")
        edits += 1
    if not edits:
        fail(f"no edit in {path}")
    return dict(pins)


def check_listed(inst, pin):
    """Holds a rewired pin to the net that the edit list leaves it on."""
    name = inst.getName()
    planned = listed[name][pin]
    iterm = inst.findITerm(pin)
    if iterm is None:
        problem("not as listed", f"{name} has no pin {pin}, which the edit list rewires")
        return
    net = iterm.getNet()
    actual = net.getName() if net is not None else None
    if actual != planned:
        problem("not as listed", f"{name}/{pin} is {'on ' + actual if actual else 'open'}, "
                                 f"the edit list leaves it {'on ' + planned if planned else 'open'}")


# COUNT AND MIX

def find_clusters(block):
    clusters = defaultdict(dict)
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or int(found.group(1)) >= GRID_COLUMNS or int(found.group(2)) >= GRID_ROWS \
                or found.group(3) not in CLUSTER:
            problem("unplanned spare instance", f"{name} is not a planned spare cell")
            continue
        clusters[f"spare_{found.group(1)}_{found.group(2)}"][found.group(3)] = inst

    for column in range(GRID_COLUMNS):
        for row in range(GRID_ROWS):
            prefix = f"spare_{column}_{row}"
            cells = clusters.get(prefix)
            if cells is None:
                problem("missing cluster", f"cluster {prefix} is missing")
                continue
            for cell, (master, high) in CLUSTER.items():
                if cell not in cells:
                    problem("missing cell", f"{prefix}_{cell} is missing")
                elif cells[cell].getMaster().getName() != master:
                    problem("wrong master", f"{prefix}_{cell} is a {cells[cell].getMaster().getName()}, not a {master}")
    return clusters


# TIES AND OUTPUTS

def tie_nets(prefix, cells):
    """The net of each tie cell, held to carry only its own cluster's inputs and the pins listed on it."""
    nets = {}
    for level, cell in TIES.items():
        if cell not in cells:
            continue
        outputs = signal_pins(cells[cell], "OUTPUT")
        net = outputs[0].getNet() if len(outputs) == 1 else None
        rewired = len(outputs) == 1 and outputs[0].getMTerm().getName() in listed.get(f"{prefix}_{cell}", {})
        if rewired:
            check_listed(cells[cell], outputs[0].getMTerm().getName())
        if net is None:
            if not rewired:
                problem("tie net", f"{prefix}_{cell} drives no net")
            continue
        nets[level] = net
        if net.getName() != f"{prefix}_{level}" and not rewired:
            problem("tie net", f"{prefix}_{cell} drives {net.getName()}, not {prefix}_{level}")
        if not net.isDoNotTouch():
            problem("not do-not-touch", f"net {net.getName()} is not marked do-not-touch")
        if net.getBTerms():
            problem("tie net", f"net {net.getName()} reaches a port")
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if inst.getId() == cells[cell].getId():
                continue
            own = any(inst.getId() == other.getId() for other in cells.values())
            pin = iterm.getMTerm().getName()
            if listed.get(inst.getName(), {}).get(pin, "") == net.getName():
                continue
            if iterm.getMTerm().getIoType() != "INPUT" or not own:
                problem("tie net", f"net {net.getName()} reaches {inst.getName()}/{iterm.getMTerm().getName()}")
    return nets


def check_pins(prefix, cells, nets):
    for cell, inst in cells.items():
        if cell in TIES.values():
            continue
        high = CLUSTER[cell][1]
        rewired = listed.get(inst.getName(), {})
        for pin in sorted(rewired):
            check_listed(inst, pin)
        for iterm in signal_pins(inst, "INPUT"):
            pin = iterm.getMTerm().getName()
            if pin in rewired:
                continue
            level = "high" if pin in high else "low"
            net = iterm.getNet()
            if net is None:
                problem("open input", f"{inst.getName()}/{pin} is open, planned {level}")
            elif level not in nets or net.getId() != nets[level].getId():
                problem("input on another net", f"{inst.getName()}/{pin} is on {net.getName()}, planned {prefix}_{level}")
        for iterm in signal_pins(inst, "OUTPUT"):
            net = iterm.getNet()
            if net is None or iterm.getMTerm().getName() in rewired:
                continue
            loads = len(net.getITerms()) + len(net.getBTerms()) - 1
            if loads > 0:
                problem("loaded output", f"{inst.getName()}/{iterm.getMTerm().getName()} drives {net.getName()}, "
                                         f"which has {loads} {'load' if loads == 1 else 'loads'}")


# PLACEMENT

def check_placement(block, spares, halo_x, halo_y):
    dbu = block.getDbUnitsPerMicron()
    for inst in spares:
        if inst.getPlacementStatus() != "FIRM":
            problem("not FIRM", f"{inst.getName()} is {inst.getPlacementStatus()}, not FIRM")
        if not inst.isDoNotTouch():
            problem("not do-not-touch", f"{inst.getName()} is not marked do-not-touch")

    grow_x = round(halo_x * dbu)
    grow_y = round(halo_y * dbu)
    halos = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if not inst.isPlaced():
            problem("macro not placed", f"macro {inst.getName()} is not placed, so its halo cannot be judged")
            continue
        box = inst.getBBox()
        halos.append((inst.getName(), odb.Rect(box.xMin() - grow_x, box.yMin() - grow_y,
                                               box.xMax() + grow_x, box.yMax() + grow_y)))
    if not halos:
        problem("macro not placed", "no macro is placed")
    for inst in spares:
        box = inst.getBBox()
        for name, halo in halos:
            if box.xMin() < halo.xMax() and halo.xMin() < box.xMax() and \
                    box.yMin() < halo.yMax() and halo.yMin() < box.yMax():
                problem("in a macro halo", f"{inst.getName()} lies in the halo of {name}")

    gates = [block.findInst(name) for name in ROOT_GATES]
    if any(gate is None or not gate.isPlaced() for gate in gates):
        problem("root clearance", "the root clock gates are missing or not placed, so their clearance cannot be judged")
        return
    root = odb.Rect(min(gate.getBBox().xMin() for gate in gates), min(gate.getBBox().yMin() for gate in gates),
                    max(gate.getBBox().xMax() for gate in gates), max(gate.getBBox().yMax() for gate in gates))
    nearest = min(spares, key=lambda inst: gap(inst.getBBox(), root))
    clearance = gap(nearest.getBBox(), root) / dbu
    print(f"root clock gates in ({root.xMin() / dbu:.2f}, {root.yMin() / dbu:.2f}) to "
          f"({root.xMax() / dbu:.2f}, {root.yMax() / dbu:.2f}) um, nearest spare {nearest.getName()} "
          f"{clearance:.2f} um away (at least {ROOT_CLEARANCE} um)")
    for inst in spares:
        if gap(inst.getBBox(), root) < ROOT_CLEARANCE * dbu:
            problem("root clearance", f"{inst.getName()} is {gap(inst.getBBox(), root) / dbu:.2f} um from the root clock gates")


# DISTANCE TO THE NEAREST CLUSTER

def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def measure_distance(block, clusters):
    """Median and worst distance, or None where no logic cell is placed."""
    dbu = block.getDbUnitsPerMicron()
    cluster_names = sorted(clusters)
    centres = []
    for name in cluster_names:
        cells = clusters[name]
        boxes = [inst.getBBox() for inst in cells.values()]
        centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                        (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu))

    # Clock tree buffers and the design's tie cells count as logic
    names = []
    points = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.getName().startswith("spare_") or PHYSICAL.match(master.getName()):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        names.append(inst.getName())
        points.append(centre(inst.getBBox()))
    if unplaced:
        problem("logic not placed", f"{unplaced} logic cells are not placed")
    if not points:
        problem("logic not placed", "no logic cell is placed, so no distance is measured")
        return None
    if not centres:
        print("no cluster, so no distance is measured")
        return None
    print(f"{len(points)} placed logic cells (every standard cell but spares, taps, fillers and decaps)")

    cells = numpy.array(points) / dbu
    dx = numpy.abs(cells[:, 0, None] - numpy.array([x for x, y in centres])[None, :])
    dy = numpy.abs(cells[:, 1, None] - numpy.array([y for x, y in centres])[None, :])
    nearest = {"Euclidean": numpy.hypot(dx, dy), "Manhattan": dx + dy}

    figures = {}
    for label, distances in nearest.items():
        distance = distances.min(axis=1)
        worst = int(numpy.argmax(distance))
        cluster = cluster_names[int(numpy.argmin(distances[worst]))]
        figures[label] = (float(numpy.median(distance)), float(distance[worst]))
        print(f"{label} distance to the nearest cluster centre: median {figures[label][0]:.2f} um, "
              f"worst {figures[label][1]:.2f} um at {names[worst]} ({cells[worst][0]:.2f}, {cells[worst][1]:.2f}) um "
              f"from {cluster}")
    beyond = int((nearest["Euclidean"].min(axis=1) > DISTANCE_LIMIT).sum())
    print(f"FIGURE spare_distance_median_um {figures['Euclidean'][0]:.2f}")
    print(f"FIGURE spare_distance_worst_um {figures['Euclidean'][1]:.2f}")
    median, worst = figures["Euclidean"]
    print(f"limit {DISTANCE_LIMIT:.1f} um Euclidean, logic cells beyond it: {beyond}")
    if worst > DISTANCE_LIMIT:
        problem("distance", f"logic cells farther than {DISTANCE_LIMIT:.1f} um from every cluster centre: {beyond}, "
                            f"the worst {worst:.2f} um")
    return median, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="placed OpenROAD database (.odb)")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk"),
                        help="flow settings with the macro halo")
    parser.add_argument("--edits", help="metal-only edit list (eco/NAME.edits) whose spare cells are in use")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.database):
        fail(f"cannot read {arguments.database}")
    if not os.path.isfile(arguments.config):
        fail(f"cannot read {arguments.config}")
    halo_x, halo_y = read_halo(arguments.config)
    if arguments.edits:
        if not os.path.isfile(arguments.edits):
            fail(f"cannot read {arguments.edits}")
        listed.update(read_edits(arguments.edits))

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{arguments.database} holds no block")

    clusters = find_clusters(block)
    spares = [inst for cells in clusters.values() for inst in cells.values()]
    complete = sum(len(cells) == len(CLUSTER) for cells in clusters.values())
    print(f"{len(spares)} spare cells in {len(clusters)} clusters, {complete} of them complete "
          f"(planned {GRID_COLUMNS * GRID_ROWS} clusters of {len(CLUSTER)} cells)")
    names = {inst.getName() for inst in spares}
    in_use = {name for name in listed if name in names}
    for pins in listed.values():
        for planned in pins.values():
            net = block.findNet(planned) if planned else None
            for iterm in net.getITerms() if net else []:
                if iterm.isOutputSignal() and iterm.getInst().getName() in names:
                    in_use.add(iterm.getInst().getName())
    in_use = sorted(in_use)
    if arguments.edits:
        for name in sorted(listed):
            if name.startswith("spare_") and name not in names:
                problem("not as listed", f"the edit list rewires {name}, which is not a spare cell here")
        others = sum(len(pins) for name, pins in listed.items() if not name.startswith("spare_"))
        print(f"edit list {arguments.edits}: {len(in_use)} spare {'cell' if len(in_use) == 1 else 'cells'} in use "
              f"({', '.join(in_use) or 'none'}), {others} {'pin' if others == 1 else 'pins'} of other cells not checked here")
    for prefix, cells in sorted(clusters.items()):
        check_pins(prefix, cells, tie_nets(prefix, cells))
    if spares:
        check_placement(block, spares, halo_x, halo_y)
    figures = measure_distance(block, clusters)

    summary = f"{len(clusters)} clusters, {len(spares)} cells"
    if arguments.edits:
        summary += f" ({len(in_use)} in use by {arguments.edits})"
    if figures:
        summary += f", median {figures[0]:.2f} um and worst {figures[1]:.2f} um to a cluster centre (limit {DISTANCE_LIMIT:.1f} um)"
    if problems:
        for kind, count in kinds.most_common():
            print(f"  {kind}: {count}")
        count = f"{len(problems)} problems (first: {problems[0]})" if len(problems) > 1 else f"1 problem ({problems[0]})"
        fail(f"spare cells: {count}, {summary}")
    print(f"PASS spare cells: {summary}")


main()
