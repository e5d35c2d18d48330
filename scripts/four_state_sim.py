import argparse
import subprocess
import sys
import time
from pathlib import Path

from netlist_models import MODELS, ModelError, cell_models, export_netlist, netlist_cells

PROJECT = Path(__file__).resolve().parent.parent
BENCH = PROJECT / "tests/four_state/four_state_tb.sv"


def fail(message):
    print(f"four state: {message}, FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=PROJECT / "rtl")
    parser.add_argument("--netlist", type=Path, help="netlist (.v) or database (.odb), simulated instead of the RTL")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/four_state")
    args = parser.parse_args()

    for path in (BENCH, *MODELS):
        if not path.exists():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # SOURCES

    if args.netlist:
        if not args.netlist.exists():
            fail(f"{args.netlist} is missing")
        try:
            netlist = args.netlist.resolve()
            if netlist.suffix == ".odb":
                netlist = export_netlist(netlist, args.work)
            sources = [*cell_models(args.work, set(netlist_cells(netlist).values())), netlist]
        except ModelError as error:
            fail(str(error))
        design = netlist
    else:
        sources = sorted(args.rtl.glob("*.sv"))
        if not sources:
            fail(f"no RTL in {args.rtl}")
        sources += MODELS
        design = args.rtl

    # BUILD

    image = args.work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *map(str, sources), str(BENCH)]
    try:
        build = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot start iverilog: {error.strerror}")
    (args.work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail("iverilog could not build the bench")

    # RUN

    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot start vvp: {error.strerror}")
    output = run.stdout + run.stderr
    (args.work / "run.log").write_text(output)
    print(output.rstrip())
    print(f"{design}: {time.time() - start:.1f} s")
    if run.returncode != 0 or "FOUR STATE PASS" not in output or "FOUR STATE FAIL" in output:
        fail("control outputs after reset")
    print("four state: control outputs known after reset, PASS")


if __name__ == "__main__":
    main()
