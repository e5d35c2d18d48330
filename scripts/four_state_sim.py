import argparse
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
MODELS = [
    PROJECT / "sim/cells/ICGx2_ASAP7_75t_R.v",
    PROJECT / "sim/macros/fakeregfile_32x46.sv",
    PROJECT / "sim/macros/fakeram7_128x64.sv",
    PROJECT / "sim/macros/fakeram_256x64.sv",
]
BENCH = PROJECT / "tests/four_state/four_state_tb.sv"


def fail(message):
    print(f"four state: {message}, FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=PROJECT / "rtl")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/scan/four_state")
    args = parser.parse_args()

    sources = sorted(args.rtl.glob("*.sv"))
    if not sources:
        fail(f"no RTL in {args.rtl}")
    for path in (BENCH, *MODELS):
        if not path.exists():
            fail(f"{path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # BUILD

    image = args.work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *map(str, sources), *map(str, MODELS), str(BENCH)]
    build = subprocess.run(command, capture_output=True, text=True)
    (args.work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        errors = [line for line in (build.stdout + build.stderr).splitlines() if "error" in line.lower()]
        print("\n".join(errors[:10]))
        fail("iverilog could not build the bench")

    # RUN

    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
    output = run.stdout + run.stderr
    (args.work / "run.log").write_text(output)
    print(output.rstrip())
    print(f"{time.time() - start:.1f} s")
    if run.returncode != 0 or "FOUR STATE PASS" not in output or "FOUR STATE FAIL" in output:
        fail("control outputs after reset")
    print("four state: control outputs known after reset, PASS")


if __name__ == "__main__":
    main()
