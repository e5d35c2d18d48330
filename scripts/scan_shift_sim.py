import argparse
import sys
import time
from pathlib import Path

from netlist_models import MODELS, ModelError, cell_models, export_netlist, netlist_cells, run

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/marina_ddc/base"
CHAINS = 4
BENCH = PROJECT / "tests/scan/scan_shift_tb.sv"


def fail(message):
    print(f"scan shift: {message}, FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            try:
                index = int(words[1])
                current = {
                    "clock": words[2],
                    "length": int(words[words.index("length") + 1]),
                    "parity": words[words.index("parity") + 1],
                    "flops": [],
                }
            except (IndexError, ValueError):
                fail(f"cannot read line {number} of {path}: {line.strip()}")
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
    try:
        if netlist.suffix == ".odb":
            netlist = export_netlist(netlist, args.work)
        cells = netlist_cells(netlist)
    except ModelError as error:
        fail(str(error))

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

    build = args.work / "obj"
    try:
        sources = cell_models(args.work, set(cells.values()))
        command = [
            "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--top-module", "scan_shift_tb", "--Mdir", str(build), "-j", "4",
            "-CFLAGS", "-O1", *map(str, sources), str(netlist), str(BENCH),
        ]
        run(command, args.work / "build.log")
    except ModelError as error:
        fail(str(error))
    built = time.time()

    # SHIFT

    plusargs = []
    for index, chain in chains.items():
        plusargs += [f"+length{index}={chain['length']}", f"+inverting{index}={chain['length'] % 2}"]
    log = args.work / "shift.log"
    try:
        run([str(build / "Vscan_shift_tb"), *plusargs], log)
    except ModelError as error:
        print(log.read_text().rstrip())
        fail(str(error))
    output = log.read_text()
    print(output.rstrip())
    print(f"build {built - start:.0f} s, shift {time.time() - built:.0f} s")

    if "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
        fail(f"{CHAINS} chains, {len(listed)} flops")
    print(f"scan shift: {CHAINS} chains, {len(listed)} flops, PASS")


if __name__ == "__main__":
    main()
