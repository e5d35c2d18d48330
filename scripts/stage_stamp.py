import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import yaml

# STAGES

# Our stages with the ORFS stage names that variables.yaml uses for them
STAGES = [
    ("synth", ["synth"]),
    ("floorplan", ["floorplan"]),
    ("place", ["place"]),
    ("cts", ["cts"]),
    ("route", ["grt", "route"]),
    ("finish", ["final"]),
]
NAMES = [name for name, _ in STAGES]

# Results of each stage in the order ORFS makes them, so that touching them in
# this order satisfies its date rule. LOG and OBJECTS mark the other folders.
RESULTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
              "1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                  "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb", "3_4_place_resized.odb",
              "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "route": ["5_1_grt.odb", "5_1_grt.sdc", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    "finish": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "LOG/6_report.log", "6_final.odb", "6_final.v",
               "6_final.def", "OBJECTS/klayout_tech.lef", "OBJECTS/klayout.lyt", "6_1_merged.gds", "6_final.gds"],
}

# What a stage must hold to count as built
OUTPUTS = {
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["LOG/6_report.log", "6_final.odb", "6_final.v", "6_final.sdc", "6_final.gds"],
}

# SETTINGS

# Names that describe the make run or the tools' paths rather than the design.
# Thread counts come from --cores instead, stage by stage.
IGNORED = {
    "MAKEFLAGS", "MAKEFILE_LIST", "CURDIR", "SHELL", "TCLLIBPATH", "QT_QPA_PLATFORM",
    "UNSET_VARIABLES_NAMES", "ISSUE_VARIABLES_NAMES", "COMMAND_LINE_ARGS",
    "RESULTS_ODB", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS", "RESULTS_V",
    "NUM_CORES", "OPENROAD_ARGS", "PYTHON_EXE", "DESIGN_CONFIG",
}
IGNORED_PATTERN = re.compile(r"(_EXE|_CMD|_IS_VALID)$|^(TIME_|KLAYOUT_)")

# Files that no setting names. One that a named script mentions counts for
# that script's stages, any other for every stage from synthesis on.
LOOSE_FILES = ["flow/*.tcl", "constraints/*.sdc"]


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def tree_digest(paths):
    hasher = hashlib.sha256()
    for root in paths:
        files = [root] if root.is_file() else sorted(p for p in root.rglob("*") if p.is_file())
        for path in files:
            hasher.update(f"{path} {file_digest(path)}\n".encode())
    return hasher.hexdigest()


def orfs_environment():
    # Variables given on our own make command line would reach ORFS through
    # MAKEFLAGS and count as settings, so ORFS sees only what the Makefile
    # passes it
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS"):
        environment.pop(name, None)
    return environment


def read_settings(orfs):
    """The settings that ORFS passes to its tools, as NAME -> value."""
    result = subprocess.run(orfs + ["print-ISSUE_VARIABLES"], capture_output=True, text=True,
                            env=orfs_environment())
    if result.returncode != 0:
        sys.exit(f"stage_stamp: ORFS could not print its settings\n{result.stderr}")
    settings = {}
    name = None
    for line in result.stdout.splitlines():
        line = line.removeprefix("ISSUE_VARIABLES:")
        found = re.match(r"^\s*([A-Za-z_][A-Za-z0-9_]*)=(.*)$", line)
        if found:
            name = found.group(1)
            value = found.group(2).strip()
            settings[name] = "" if value == "''" else value
        elif name is not None:
            settings[name] += "\n" + line
    for needed in ("RESULTS_DIR", "LOG_DIR", "OBJECTS_DIR", "WORK_HOME", "FLOW_HOME", "PLATFORM_DIR"):
        if needed not in settings:
            sys.exit(f"stage_stamp: ORFS printed no {needed}")

    # ORFS leaves out what it took from the environment
    table = yaml.safe_load(open(Path(settings["FLOW_HOME"]) / "scripts" / "variables.yaml"))
    for name in table:
        if name not in settings and name in os.environ:
            settings[name] = os.environ[name]
    return settings


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"stage_stamp: {command[0]} did not report its version ({error})")
    return " ".join((result.stdout + result.stderr).split())


# STAMPS

class Stamps:
    def __init__(self, project, settings, cores):
        self.project = project
        self.settings = settings
        self.cores = cores
        work = settings["WORK_HOME"]
        self.roots = sorted({work, os.path.realpath(work)}, key=len, reverse=True)
        self.folder = Path(os.path.realpath(work)) / "stamps"

    def normal(self, value):
        for root in self.roots:
            value = value.replace(root, "$WORK")
        return value.replace(str(self.project), "$PROJECT")

    def project_file(self, token):
        """A source file of the project, never a result in the work area."""
        path = Path(token)
        if not path.is_absolute() or not path.is_file():
            return None
        path = path.resolve()
        if not path.is_relative_to(self.project):
            return None
        if any(path.is_relative_to(Path(root).resolve()) for root in self.roots + [str(self.project / "build")]):
            return None
        return path

    def stage_of(self, name, table):
        entry = table.get(name)
        stages = entry.get("stages") if isinstance(entry, dict) else None
        if not stages or "All stages" in stages:
            return ["synth"]
        ours = [ours for ours, theirs in STAGES if set(theirs) & set(stages)]
        return ours or ["synth"]

    def inputs(self):
        """Input lines of each stage: settings, the project files they name, tools."""
        table = yaml.safe_load(open(Path(self.settings["FLOW_HOME"]) / "scripts" / "variables.yaml"))
        lines = {name: [f"NUM_CORES={self.cores[name]}"] for name in NAMES}
        named = {}

        for name, value in sorted(self.settings.items()):
            if name in IGNORED or IGNORED_PATTERN.search(name):
                continue
            for stage in self.stage_of(name, table):
                lines[stage].append(f"{name}={self.normal(value)}")
                for token in value.split():
                    path = self.project_file(token)
                    if path is not None and path.suffix != ".mk":
                        named.setdefault(path, set()).add(stage)
                        lines[stage].append(f"file {self.normal(str(path))} {file_digest(path)}")

        for pattern in LOOSE_FILES:
            for path in sorted(path.resolve() for path in self.project.glob(pattern)):
                if path in named:
                    continue
                readers = set()
                for script, stages in named.items():
                    if path.name in script.read_text(errors="replace"):
                        readers |= stages
                for stage in readers or {"synth"}:
                    lines[stage].append(f"file {self.normal(str(path))} {file_digest(path)}")

        flow_home = Path(self.settings["FLOW_HOME"])
        platform = Path(self.settings["PLATFORM_DIR"])
        lines["synth"].append(f"orfs {flow_home} {tree_digest([flow_home / 'Makefile', flow_home / 'scripts', flow_home / 'util'])}")
        lines["synth"].append(f"platform {platform} {tree_digest([platform])}")
        lines["synth"].append("yosys " + tool_version([self.settings.get("YOSYS_EXE") or "yosys", "-V"]))
        lines["synth"].append("openroad " + tool_version([self.settings.get("OPENROAD_EXE") or "openroad", "-version"]))
        klayout = self.settings.get("KLAYOUT_CMD") or "klayout"
        lines["finish"].append("klayout " + tool_version(["sh", "-c", f"{klayout} -v"]))
        return {stage: sorted(set(items)) for stage, items in lines.items()}

    def compute(self):
        stamps = {}
        self.lines = self.inputs()
        previous = ""
        for name in NAMES:
            text = "\n".join([f"stage {name}", f"previous {previous}"] + self.lines[name])
            previous = stamps[name] = digest(text.encode())
        return stamps

    def stored(self, name):
        path = self.folder / f"{name}.stamp"
        return path.read_text().strip() if path.is_file() else None

    def stored_lines(self, name):
        path = self.folder / f"{name}.inputs"
        return path.read_text().splitlines() if path.is_file() else []

    def write(self, name, stamp):
        self.folder.mkdir(parents=True, exist_ok=True)
        (self.folder / f"{name}.inputs").write_text("\n".join(self.lines[name]) + "\n")
        (self.folder / f"{name}.stamp").write_text(stamp + "\n")

    def remove(self, name):
        for suffix in (".stamp", ".inputs"):
            (self.folder / f"{name}{suffix}").unlink(missing_ok=True)

    def changes(self, name):
        old = set(self.stored_lines(name))
        new = set(self.lines[name])
        def key(line):
            if line.startswith("file "):
                return line.rsplit(" ", 1)[0]
            return line.split("=", 1)[0] if "=" in line else line.split(" ", 1)[0]
        old_keys = {key(line): line for line in old}
        new_keys = {key(line): line for line in new}
        report = []
        for item in sorted(set(old_keys) | set(new_keys)):
            if item not in old_keys:
                report.append(f"added {new_keys[item]}")
            elif item not in new_keys:
                report.append(f"removed {old_keys[item]}")
            elif old_keys[item] != new_keys[item]:
                report.append(f"changed {new_keys[item]}")
        return report

    def path(self, entry):
        if entry.startswith("LOG/"):
            return Path(self.settings["LOG_DIR"]) / entry[4:]
        if entry.startswith("OBJECTS/"):
            return Path(self.settings["OBJECTS_DIR"]) / entry[8:]
        return Path(self.settings["RESULTS_DIR"]) / entry


def touch(paths):
    # Past times, a millisecond apart, so nothing made afterwards is older
    start = time.time_ns() - (len(paths) + 1) * 1_000_000
    for index, path in enumerate(paths):
        when = start + index * 1_000_000
        os.utime(path, ns=(when, when))


# MAIN

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=NAMES)
    parser.add_argument("--project", required=True, type=Path)
    parser.add_argument("--cores", required=True, help="stage=threads for every stage")
    parser.add_argument("--goal", help="ORFS target that ends the run, by default the stage's own")
    parser.add_argument("--report", action="store_true", help="say which stages are current, change nothing")
    parser.add_argument("--no-run", action="store_true", help="clean and keep, but run nothing")
    if "--" not in sys.argv:
        parser.error("the ORFS make command must follow --")
    split = sys.argv.index("--")
    arguments = parser.parse_args(sys.argv[1:split])
    orfs = sys.argv[split + 1:]
    if not orfs:
        parser.error("the ORFS make command is missing")
    cores = dict(item.split("=") for item in arguments.cores.split())
    if set(cores) != set(NAMES):
        parser.error(f"--cores must name {' '.join(NAMES)}")

    # Under make -n or -q nothing may change
    flags = os.environ.get("MAKEFLAGS", "").split()
    if flags and not flags[0].startswith("-") and set(flags[0]) & {"n", "q"}:
        arguments.report = True

    stage = arguments.stage
    last = NAMES.index(stage)
    run_orfs = orfs + [f"NUM_CORES={cores[stage]}"]
    stamps = Stamps(arguments.project.resolve(), read_settings(run_orfs), cores)
    new = stamps.compute()

    stale = next((index for index, name in enumerate(NAMES[:last + 1]) if stamps.stored(name) != new[name]), None)
    kept = NAMES[:last + 1] if stale is None else NAMES[:stale]

    built = {name: all(stamps.path(entry).exists() for entry in OUTPUTS[name]) for name in NAMES}
    for index, name in enumerate(NAMES[:last + 1]):
        if name in kept:
            state = "results kept" if built[name] else "to be completed"
            print(f"{name}: stamp {new[name][:12]} unchanged, {state}")
        elif stamps.stored(name) is None:
            print(f"{name}: stamp {new[name][:12]}, none stored, to be built")
        else:
            changes = stamps.changes(name) if index == stale else []
            reason = "inputs changed" if changes else f"follows {NAMES[index - 1]}"
            print(f"{name}: stamp {new[name][:12]} was {stamps.stored(name)[:12]}, {reason}, to be rebuilt")
            for line in changes[:20]:
                print(f"    {line}")
            if len(changes) > 20:
                print(f"    and {len(changes) - 20} more")
    if arguments.report:
        return 0

    if stale is not None:
        cleaned = NAMES[stale:]
        print(f"cleaning {' '.join(cleaned)}")
        result = subprocess.run(orfs + [f"clean_{name}" for name in cleaned], env=orfs_environment())
        if result.returncode != 0:
            sys.exit(f"stage_stamp: ORFS could not clean {' '.join(cleaned)}")
        # ORFS's clean targets leave a few of these behind (2_1_floorplan.sdc, 5_1_grt.sdc)
        for name in cleaned:
            stamps.remove(name)
            for entry in RESULTS[name]:
                stamps.path(entry).unlink(missing_ok=True)

    touch([path for name in kept for path in map(stamps.path, RESULTS[name]) if path.exists()])

    # A stamp is written before its stage runs. It then stands for whatever
    # results of that stage exist, since ORFS writes a step's result only
    # when the step has finished.
    for name in NAMES[len(kept):last + 1]:
        stamps.write(name, new[name])
    if arguments.no_run:
        return 0

    goal = arguments.goal or stage
    outputs = OUTPUTS[stage] if goal == stage else [f"{goal}.odb"]
    if stage in kept and all(stamps.path(entry).exists() for entry in outputs):
        print(f"{goal}: nothing to do")
        return 0
    print(f"{goal}: running ORFS on {cores[stage]} threads")
    return subprocess.run(run_orfs + [goal], env=orfs_environment()).returncode


if __name__ == "__main__":
    sys.exit(main())
