import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import odb

BRANCH_ROOTS = [
    ("full", "gate", "u_clock_root/u_gate_full/u_icg"),
    ("half", "gate", "u_clock_root/u_gate_half/u_icg"),
    ("quarter", "gate", "u_clock_root/u_gate_quarter/u_icg"),
    ("control", "gate", "u_clock_root/u_gate_control/u_icg"),
    ("free", "port", "clk_mod"),
    ("ring", "port", "clk_ring"),
]
GATES = {name for branch, kind, name in BRANCH_ROOTS if kind == "gate"}
CLOCK_BUFFER = re.compile(r"^(BUF|INV|HB)")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_\w+$")


def stop(message):
    print(f"spare_map: {message}, nothing written", file=sys.stderr)
    sys.exit(1)


def root_net(block, kind, name):
    if kind == "port":
        port = block.findBTerm(name)
        return port.getNet() if port else None
    gate = block.findInst(name)
    return gate.findITerm("GCLK").getNet() if gate else None


def is_register_clock(iterm):
    inst = iterm.getInst()
    return iterm.getMTerm().getIoType() == "INPUT" and iterm.getMTerm().getSigType() == "CLOCK" \
        and not inst.getMaster().isBlock() and inst.getName() not in GATES \
        and not inst.getName().startswith("spare_")


def leaf_buffers(net):
    """Buffers below the root net, through buffers only, that drive register clock pins."""
    leaves = []
    seen = set()
    nets = [net]
    while nets:
        net = nets.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        registers = 0
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getIoType() == "INPUT" and CLOCK_BUFFER.match(inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    nets.append(output)
            elif is_register_clock(iterm):
                registers += 1
        driver = net.getFirstOutput()
        if registers and driver is not None and CLOCK_BUFFER.match(driver.getInst().getMaster().getName()):
            leaves.append(driver.getInst())
    return leaves


def read_edits(path):
    """Net of every pin that the edit list rewires, as the list leaves it."""
    pins = defaultdict(dict)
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
            stop(f"{path} line {number} not understood: {text}")
    return pins


def centre(box, dbu):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="OpenROAD database after the clock tree")
    parser.add_argument("--map", required=True, help="CSV with one row per spare cell")
    parser.add_argument("--clusters", required=True, help="CSV with one row per cluster and the nearest leaf of each branch")
    parser.add_argument("--edits", help="metal-only edit list (eco/NAME.edits) whose spare cells are marked in use")
    arguments = parser.parse_args()
    for path in (arguments.database, arguments.edits):
        if path and not os.path.isfile(path):
            stop(f"cannot read {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"{arguments.database} holds no block")
    dbu = block.getDbUnitsPerMicron()

    # SPARE CELLS

    clusters = defaultdict(list)
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        found = SPARE.match(inst.getName())
        if not found:
            stop(f"{inst.getName()} does not follow spare_<column>_<row>_<cell>")
        if not inst.isPlaced():
            stop(f"{inst.getName()} is not placed")
        clusters[(int(found.group(1)), int(found.group(2)))].append(inst)
    if not clusters:
        stop(f"no spare cell in {arguments.database}")

    # SPARE CELLS IN USE

    # A map that marks spares the database does not use as listed would
    # mislead, so each rewired pin is held to the list first
    use = {}
    if arguments.edits:
        label = os.path.splitext(os.path.basename(arguments.edits))[0]
        listed = read_edits(arguments.edits)
        for name, pins in sorted(listed.items()):
            if not name.startswith("spare_"):
                continue
            inst = block.findInst(name)
            if inst is None:
                stop(f"the edit list rewires {name}, which is not in {arguments.database}")
            for pin, planned in sorted(pins.items()):
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm else None
                if iterm is None or (net.getName() if net else None) != planned:
                    stop(f"{name}/{pin} is not where the edit list leaves it ({planned or 'open'})")
            use[name] = label

        # A spare tie cell is in use too where the list adds loads to its net
        for pins in listed.values():
            for planned in pins.values():
                net = block.findNet(planned) if planned else None
                for iterm in net.getITerms() if net else []:
                    if iterm.isOutputSignal() and iterm.getInst().getName().startswith("spare_"):
                        use[iterm.getInst().getName()] = label
        print(f"spare cells in use by {arguments.edits}: {len(use)} ({', '.join(sorted(use)) or 'none'})")

    # LEAF BUFFERS

    leaves = {}
    for branch, kind, name in BRANCH_ROOTS:
        net = root_net(block, kind, name)
        if net is None:
            stop(f"the {branch} branch has no net at {name}")
        leaves[branch] = [(buffer.getName(), centre(buffer.getBBox(), dbu)) for buffer in leaf_buffers(net)]
        if not leaves[branch]:
            stop(f"no leaf clock buffer found below {name} ({branch} branch)")
        print(f"{branch:8s} {len(leaves[branch]):4d} leaf buffers below {name}")

    # ROWS

    cell_rows = []
    cluster_rows = []
    for column, row in sorted(clusters):
        cells = sorted(clusters[(column, row)], key=lambda inst: inst.getName())
        name = f"spare_{column}_{row}"
        for inst in cells:
            box = inst.getBBox()
            cell_rows.append([inst.getName(), inst.getMaster().getName(), f"{box.xMin() / dbu:.3f}",
                              f"{box.yMin() / dbu:.3f}", inst.getOrient(), name])
            if arguments.edits:
                cell_rows[-1].append(use.get(inst.getName(), "free"))

        x = (min(inst.getBBox().xMin() for inst in cells) + max(inst.getBBox().xMax() for inst in cells)) / 2 / dbu
        y = (min(inst.getBBox().yMin() for inst in cells) + max(inst.getBBox().yMax() for inst in cells)) / 2 / dbu
        line = [name, f"{x:.3f}", f"{y:.3f}"]
        for branch, kind, root in BRANCH_ROOTS:
            buffer, (buffer_x, buffer_y) = min(leaves[branch], key=lambda leaf: abs(leaf[1][0] - x) + abs(leaf[1][1] - y))
            line += [buffer, f"{abs(buffer_x - x) + abs(buffer_y - y):.2f}"]
        cluster_rows.append(line)

    # FILES

    # Both files are written in full before either replaces the old one
    header = f"# generated by scripts/spare_map.py from {arguments.database}"
    map_columns = ["instance", "master", "x_um", "y_um", "orientation", "cluster"]
    if arguments.edits:
        header += f" and {arguments.edits}"
        map_columns.append("use")
    branch_columns = [column for branch, kind, root in BRANCH_ROOTS for column in (f"{branch}_leaf", f"{branch}_um")]
    outputs = [
        (arguments.map, map_columns, cell_rows),
        (arguments.clusters, ["cluster", "x_um", "y_um"] + branch_columns, cluster_rows),
    ]
    for path, columns, rows in outputs:
        with open(path + ".new", "w", newline="") as stream:
            stream.write(header + "\n")
            writer = csv.writer(stream, lineterminator="\n")
            writer.writerow(columns)
            writer.writerows(rows)
    for path, columns, rows in outputs:
        os.replace(path + ".new", path)
    print(f"{len(cell_rows)} spare cells written to {arguments.map}, {len(cluster_rows)} clusters to {arguments.clusters}")


main()
