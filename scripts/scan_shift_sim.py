import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/marina_ddc/base"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
CHAINS = 4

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
MODELS = [
    PROJECT / "sim/cells/ICGx2_ASAP7_75t_R.v",
    PROJECT / "sim/macros/fakeregfile_32x46.sv",
    PROJECT / "sim/macros/fakeram7_128x64.sv",
    PROJECT / "sim/macros/fakeram_256x64.sv",
]
BENCH = PROJECT / "tests/scan/scan_shift_tb.sv"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan shift: {message}, FAIL")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} failed, see {log}")


def read_chains(path):
    chains = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            index = int(words[1])
            current = {
                "clock": words[2],
                "length": int(words[words.index("length") + 1]),
                "parity": words[words.index("parity") + 1],
                "flops": [],
            }
            chains[index] = current
        elif current is None:
            fail(f"{path} starts without a chain line")
        else:
            current["flops"].append(words[0].replace("\\", ""))

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {index} lists {len(chain['flops'])} flops against a length of {chain['length']}")
        if chain["parity"] != ("odd" if chain["length"] % 2 else "even"):
            fail(f"chain {index} has parity {chain['parity']} at length {chain['length']}")
    return chains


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
    for line in open(netlist):
        found = pattern.match(line)
        if found:
            cells[found.group(2).lstrip("\\")] = found.group(1)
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
            fail(f"no model for cell {master}")
        lines.append(f"module {master}; endmodule")
    stubs.write_text("\n".join(lines) + "\n")
    return [models, stubs]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=RESULTS / "6_final.v", help="netlist (.v) or database (.odb)")
    parser.add_argument("--chains", type=Path, default=RESULTS / "scan_chains.txt")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/shift")
    args = parser.parse_args()

    for path in (args.netlist, args.chains, BENCH, *MODELS):
        if not path.exists():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # CHAINS AGAINST THE NETLIST

    chains = read_chains(args.chains)
    netlist = args.netlist.resolve()
    if netlist.suffix == ".odb":
        netlist = export_netlist(netlist, args.work)
    cells = netlist_cells(netlist)

    scan_flops = {name for name, master in cells.items() if master.startswith("SDFH")}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(listed) != len(set(listed)):
        fail("a flop is listed in two places")
    for name in sorted(set(listed) - scan_flops)[:5]:
        print(f"listed but not a scan flop in the netlist: {name}")
    for name in sorted(scan_flops - set(listed))[:5]:
        print(f"scan flop in no chain: {name}")
    if set(listed) != scan_flops:
        fail(f"{len(listed)} flops in the chains, {len(scan_flops)} scan flops in the netlist")
    for name in listed:
        if "/stage_1$" in name:
            fail(f"synchroniser first stage {name} is in a chain")

    # BUILD

    sources = cell_models(args.work, set(cells.values()))
    build = args.work / "obj"
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "scan_shift_tb", "--Mdir", str(build), "-j", "4",
        "-CFLAGS", "-O1", *map(str, sources), *map(str, MODELS), str(netlist), str(BENCH),
    ]
    run(command, args.work / "build.log")
    built = time.time()

    # SHIFT

    plusargs = []
    for index, chain in chains.items():
        plusargs += [f"+length{index}={chain['length']}", f"+inverting{index}={chain['length'] % 2}"]
    log = args.work / "shift.log"
    run([str(build / "Vscan_shift_tb"), *plusargs], log)
    output = log.read_text()
    print(output.rstrip())
    print(f"build {built - start:.0f} s, shift {time.time() - built:.0f} s")

    if "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
        fail(f"{CHAINS} chains, {len(listed)} flops")
    print(f"scan shift: {CHAINS} chains, {len(listed)} flops, PASS")


if __name__ == "__main__":
    main()
