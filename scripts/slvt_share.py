import argparse
import os
import re
import subprocess
import sys
from collections import Counter

LIMIT_PCT = 35.0

# Standard cells end in their threshold flavour (L, R, SL or SRAM)
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def masters_from_verilog(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        found = instance.match(line)
        if found:
            yield found.group(1)


def masters_from_def(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            found = component.match(line)
            if found:
                yield found.group(1)


def masters_from_odb(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    for inst in db.getChip().getBlock().getInsts():
        yield inst.getMaster().getName()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), DEF or OpenROAD database (.odb)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        print(f"FAIL cannot read {arguments.design}")
        sys.exit(1)

    extension = os.path.splitext(arguments.design)[1]
    if extension == ".odb":
        try:
            import odb  # noqa: F401
        except ImportError:
            # Only OpenROAD's own Python reads a database
            command = ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), arguments.design]
            sys.exit(subprocess.call(command, stderr=subprocess.DEVNULL))
        masters = masters_from_odb(arguments.design)
    elif extension == ".def":
        masters = masters_from_def(arguments.design)
    elif extension == ".v":
        masters = masters_from_verilog(arguments.design)
    else:
        print(f"FAIL cannot read {arguments.design}: not .v, .def or .odb")
        sys.exit(1)

    flavours = Counter()
    physical = 0
    other = 0
    for master in masters:
        found = CELL.search(master)
        if not found:
            other += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[found.group(1)] += 1

    cells = sum(flavours.values())
    print(f"{cells} standard cells counted, {physical} fill, tap and decap cells "
          f"and {other} others (macros) left out")
    if cells == 0:
        print(f"FAIL no standard cell found in {arguments.design}")
        sys.exit(1)
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"  {flavour:4s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f}%")

    share = 100.0 * flavours["SL"] / cells
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.1f}% above {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.1f}% within {LIMIT_PCT:.0f}%")


main()
