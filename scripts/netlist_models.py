import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"

# Function is the same at every corner, so the typical views serve
LIBERTY_FILES = [
    f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{version}"
    for flavour in ("RVT", "LVT", "SLVT")
    for group, version in (
        ("AO", "211120.lib.gz"),
        ("OA", "211120.lib.gz"),
        ("INVBUF", "220122.lib.gz"),
        ("SIMPLE", "211120.lib.gz"),
        ("SEQ", "220123.lib"),
    )
]

# The clock tree step sizes the gates up to ICGx4
MODELS = [
    PROJECT / "sim/cells/ICGx2_ASAP7_75t_R.v",
    PROJECT / "sim/cells/ICGx4_ASAP7_75t_R.v",
    PROJECT / "sim/macros/fakeregfile_32x46.sv",
    PROJECT / "sim/macros/fakeram7_128x64.sv",
    PROJECT / "sim/macros/fakeram_256x64.sv",
]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


class ModelError(Exception):
    pass


def run(command, log, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    except OSError as error:
        raise ModelError(f"cannot start {Path(command[0]).name}: {error.strerror}")
    if result.returncode != 0:
        raise ModelError(f"{Path(command[0]).name} failed, see {log}")


def export_netlist(odb, work):
    netlist = work / "netlist.v"
    script = work / "export.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)], work / "export.log")
    return netlist


def netlist_cells(netlist):
    # Instance lines read "CELL NAME (" with escaped names ending in a space
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\\S+|\w+)\s*\(")
    ended = False
    for line in open(netlist):
        found = pattern.match(line)
        if found:
            cells[found.group(2).lstrip("\\")] = found.group(1)
        ended = line.strip() == "endmodule"
    if not ended:
        raise ModelError(f"{netlist} does not end with endmodule, so it was cut short")
    if not cells:
        raise ModelError(f"no cell found in {netlist}")
    return cells


def cell_models(work, masters):
    models = work / "cells.v"
    if not models.exists():
        script = work / "cells.ys"
        lines = [f"read_liberty -ignore_miss_func {LIBRARY / name}" for name in LIBERTY_FILES]
        lines.append(f"write_verilog -noattr {models}")
        script.write_text("\n".join(lines) + "\n")
        run(["yosys", "-q", "-s", str(script)], work / "cells.log")

    defined = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.MULTILINE))
    for model in MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.MULTILINE))

    # Tap and filler cells have no function and no ports
    stubs = work / "physical.v"
    lines = []
    for master in sorted(masters - defined):
        if not PHYSICAL_ONLY.match(master):
            raise ModelError(f"no model for cell {master}")
        lines.append(f"module {master}; endmodule")
    stubs.write_text("\n".join(lines) + "\n")
    return [models, stubs, *MODELS]
