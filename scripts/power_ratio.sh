#!/bin/sh
database=${1:-}
signoff_out=${2:-}
parasitics=${3:-$signoff_out/parasitics}
project=$(cd "$(dirname "$0")/.." && pwd)
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${NUM_CORES:-4}
work=${MEASURE_WORK:-$project/build/measure}/power
mkdir -p "$work"

fail() {
    echo "FAIL $*"
    exit 1
}

# An unchanged file keeps its date, so the bench is not built again
keep_if_same() {
    if cmp -s "$1" "$2"; then
        rm "$1"
    else
        mv "$1" "$2"
    fi
}

[ -n "$signoff_out" ] || fail "usage: $0 DATABASE SIGNOFF_FOLDER [PARASITICS_FOLDER]"
[ -f "$database" ] || fail "cannot read $database"
[ -d "$signoff_out" ] || fail "$signoff_out is not a signoff output folder"
database=$(realpath "$database")
signoff_out=$(realpath "$signoff_out")
report=$signoff_out/report.json
[ -f "$report" ] || fail "cannot read $report"
for corner in TT SS; do
    [ -f "$parasitics/$corner.spef" ] || fail "cannot read $parasitics/$corner.spef"
done
parasitics=$(realpath "$parasitics")

# FULL LOAD FROM SIGNOFF

# Standard-cell power is signoff's total less its macros and pads. The report
# must come from this database and from a power check that passed over a
# window, or its figure belongs to another layout, to an activity that was not
# accepted, or to the whole workload run with its reset and profile load.
full_load=$(python3 - "$report" "$database" 2> "$work/report.log" <<'PYTHON'
import hashlib
import json
import re
import sys

report_path, database_path = sys.argv[1:3]
try:
    with open(report_path) as handle:
        report = json.load(handle)
    power = report["checks"]["power"]
    figures = {name: float(entry["value"]) for name, entry in power["figures"].items()}
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    window = figures["workload_ns"]
    total_item = next(item["text"] for item in power["items"] if item["name"] == "total")
    corner = re.search(r"corner (\w+)$", total_item).group(1)
    windows = [re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note) for note in power["notes"]]
except (OSError, ValueError, KeyError, TypeError, StopIteration, AttributeError) as error:
    sys.exit(f"{report_path} gives no standard-cell power ({type(error).__name__}: {error})")
if power["status"] != "pass":
    sys.exit(f"the power check in {report_path} did not pass ({power['status']})")
windows = [match.groups() for match in windows if match]
if not windows:
    sys.exit(f"{report_path} gives power over the whole workload run, with no window")
start, end = windows[0]

digest = hashlib.sha256()
with open(database_path, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
if digest.hexdigest() not in report.get("inputs", {}).values():
    sys.exit(f"{report_path} was not made on {database_path}")

print(f"{cells:.4f} {corner} {window:.1f} {figures['macro_power_mw']:.4f} {start} {end}")
PYTHON
) || fail "no full-load figure from signoff: $(tail -n 1 "$work/report.log")"
set -- $full_load
full_load_tt=$1
signoff_corner=$2
signoff_window=$3
signoff_macros=$4
window_start=$5
window_end=$6
[ "$signoff_corner" = TT ] || fail "signoff's power is at corner $signoff_corner, not TT"

# STATED MACRO POWER

macro_mw=$(python3 - "$project/signoff/marina_ddc.limits.toml" <<'PYTHON'
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    stated = tomllib.load(handle)["power"]["macro_mw"]
print(" ".join(f"{name} {value}" for name, value in stated.items()))
PYTHON
) || fail "no stated macro power in signoff/marina_ddc.limits.toml"

# NETLIST

# Written from the database as the flow writes 6_final.v, without fill and taps
netlist=$work/netlist.v
DATABASE=$database NETLIST=$work/new_netlist.v openroad -no_init -no_splash -exit \
    "$project/tests/power/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "cannot write a netlist from $database"
keep_if_same "$work/new_netlist.v" "$netlist"

# CELL MODELS

# Liberty gives the logic of every kit cell except the clock gate, whose
# model is the project's own
libraries=
for threshold in LVT RVT SLVT; do
    for name in AO_${threshold}_TT_nldm_211120.lib.gz INVBUF_${threshold}_TT_nldm_220122.lib.gz \
            OA_${threshold}_TT_nldm_211120.lib.gz SIMPLE_${threshold}_TT_nldm_211120.lib.gz \
            SEQ_${threshold}_TT_nldm_220123.lib; do
        libraries="$libraries $platform/lib/NLDM/asap7sc7p5t_$name"
    done
done
yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/new_cells.v" \
    > "$work/cells.log" 2>&1 || fail "cannot write cell models"
keep_if_same "$work/new_cells.v" "$work/cells.v"

# SIMULATION

sources="$work/cells.v $project/sim/cells/*.v $project/sim/macros/*.sv $netlist
    $project/tb/ring_driver.sv $project/tests/power/power_tb.sv"
binary=$work/obj/Vpower_tb
if [ ! -x "$binary" ] || [ -n "$(find $sources -newer "$binary" 2>/dev/null)" ]; then
    echo "building the gate-level bench, which takes about 15 minutes"
    verilator --binary --timing -j $threads --trace --trace-depth 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module power_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1 || fail "bench build, see $work/build.log"
fi

cd "$project" || fail "no project folder"
for run in idle workload; do
    "$binary" +run=$run +dump="$work/$run.vcd" > "$work/$run.log" 2>&1
    grep -E '^(FIGURE|POWER RUN|idle|workload)' "$work/$run.log"
    grep -q '^POWER RUN PASS' "$work/$run.log" || fail "$run run, see $work/$run.log"
done

# POWER

# Idle at TT is judged against signoff's full load. SS has no signoff figure,
# so both of its figures come from the project's own runs.
for corner in TT SS; do
    log=$work/power_$corner.log
    DATABASE=$database CORNER=$corner SPEF=$parasitics/$corner.spef MACRO_MW=$macro_mw \
        IDLE_ACTIVITY=$work/idle.vcd LOAD_ACTIVITY=$work/workload.vcd \
        openroad -no_init -no_splash -threads $threads -exit "$project/scripts/power_ratio.tcl" > "$log" 2>&1
    result=$?
    grep -E '^(FIGURE|  |note|parasitics|idle:|workload:|Error)' "$log"
    [ $result -eq 0 ] || fail "power at $corner, see $log"
done

figure() {
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/power_$2.log" | tail -n 1)
    case $value in
        ''|*[!0-9.]*|*.*.*) return 1 ;;
    esac
    echo "$value"
}

idle_tt=$(figure idle_cell_power_mw_tt TT) || fail "no idle figure at TT"
idle_ss=$(figure idle_cell_power_mw_ss SS) || fail "no idle figure at SS"
own_full_load_tt=$(figure workload_cell_power_mw_tt TT) || fail "no own full-load figure at TT"
full_load_ss=$(figure workload_cell_power_mw_ss SS) || fail "no full-load figure at SS"
macros=$(figure macro_stated_power_mw TT) || fail "no stated macro power"

# TABLE

echo "POWER TABLE of $database"
awk -v full_tt="$full_load_tt" -v full_ss="$full_load_ss" -v idle_tt="$idle_tt" -v idle_ss="$idle_ss" \
    -v own_tt="$own_full_load_tt" -v macros="$macros" -v window="$signoff_window" -v report="$report" \
    -v signoff_macros="$signoff_macros" -v start="$window_start" -v end="$window_end" 'BEGIN {
    printf "FIGURE full_load_cell_power_mw_tt %.3f\n", full_tt
    printf "  signoff power from %s to %s ns of the workload run (%.1f ns), %s\n", start, end, window, report
    printf "FIGURE full_load_cell_power_mw_ss %.3f\n", full_ss
    printf "  own workload run from its first output to the last frame of the case, SS libraries and SS.spef\n"
    printf "FIGURE idle_cell_power_mw_tt %.3f\n", idle_tt
    printf "FIGURE idle_cell_power_mw_ss %.3f\n", idle_ss
    printf "  own idle run, path parked with clk_mod running and the ring idle\n"
    printf "FIGURE macro_power_mw %.3f\n", macros
    printf "  stated in the requirements for IR analysis, at every corner and in idle as well (estimate)\n"
    printf "FIGURE full_load_power_mw_tt %.3f\n", full_tt + macros
    printf "FIGURE full_load_power_mw_ss %.3f\n", full_ss + macros
    printf "FIGURE idle_power_mw_tt %.3f\n", idle_tt + macros
    printf "FIGURE idle_power_mw_ss %.3f\n", idle_ss + macros
    printf "FIGURE idle_share_pct_tt %.2f\n", 100 * idle_tt / full_tt
    printf "FIGURE idle_share_pct_ss %.2f\n", 100 * idle_ss / full_ss
    printf "FIGURE own_full_load_cell_power_mw_tt %.3f\n", own_tt
    printf "  own workload run at TT, %.1f%% of signoff figure; signoff macros %.3f mW (Liberty and stated)\n", \
        100 * own_tt / full_tt, signoff_macros
}'

# VERDICT

limit=15
awk -v idle_tt="$idle_tt" -v full_tt="$full_load_tt" -v idle_ss="$idle_ss" -v full_ss="$full_load_ss" \
    -v limit=$limit 'BEGIN {
    tt = 100 * idle_tt / full_tt
    ss = 100 * idle_ss / full_ss
    if (tt > limit || ss > limit) {
        printf "FAIL idle standard-cell power is %.1f%% (TT) and %.1f%% (SS) of full load, above %d%%\n", tt, ss, limit
        exit 1
    }
    printf "PASS idle standard-cell power is %.1f%% (TT) and %.1f%% (SS) of full load\n", tt, ss
}'
