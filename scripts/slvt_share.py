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


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def masters_from_verilog(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
    ended = False
    for line in open(path):
        found = instance.match(line)
        if found:
            yield found.group(1)
        ended = line.strip() == "endmodule"
    if not ended:
        fail(f"{path} does not end with endmodule, so it was cut short")


def masters_from_def(path):
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    declared = None
    listed = 0
    for line in open(path):
        if line.startswith("COMPONENTS"):
            declared = int(line.split()[1])
        elif line.startswith("END COMPONENTS"):
            break
        elif declared is not None:
            found = component.match(line)
            if found:
                listed += 1
                yield found.group(1)
    if declared is None or listed != declared:
        fail(f"{path} lists {listed} components against {declared} declared")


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
        fail(f"cannot read {arguments.design}")

    extension = os.path.splitext(arguments.design)[1]
    if extension == ".odb":
        try:
            import odb  # noqa: F401
        except ImportError:
            # Only OpenROAD's own Python reads a database. A crash there prints
            # no verdict, so the end of its error output is shown instead.
            command = ["openroad", "-no_splash", "-no_init", "-python", "-exit", os.path.abspath(__file__), arguments.design]
            try:
                result = subprocess.run(command, capture_output=True, text=True)
            except OSError as error:
                fail(f"cannot start openroad: {error.strerror}")
            print(result.stdout.rstrip())
            verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
            if not verdicts:
                print("\n".join(result.stderr.strip().splitlines()[-5:]))
                fail(f"openroad stopped with code {result.returncode} on {arguments.design}")
            sys.exit(0 if result.returncode == 0 and verdicts[-1].startswith("PASS") else 1)
        masters = masters_from_odb(arguments.design)
    elif extension == ".def":
        masters = masters_from_def(arguments.design)
    elif extension == ".v":
        masters = masters_from_verilog(arguments.design)
    else:
        fail(f"cannot read {arguments.design}: not .v, .def or .odb")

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
        fail(f"no standard cell found in {arguments.design}")
    for flavour in ("L", "R", "SL", "SRAM"):
        print(f"  {flavour:4s} {flavours[flavour]:7d}  {100.0 * flavours[flavour] / cells:5.1f}%")

    share = 100.0 * flavours["SL"] / cells
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        fail(f"SLVT share {share:.1f}% above {LIMIT_PCT:.0f}%")
    print(f"PASS SLVT share {share:.1f}% within {LIMIT_PCT:.0f}%")


main()
