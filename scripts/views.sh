#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
    echo "FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: $0 RESULTS SIGNOFF_OUT OUT"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
technology=$platform/lef/asap7_tech_1x_201209.lef

# INPUTS

missing=0
for file in "$1/6_final.odb" "$1/6_final.gds" "$2/report.json" \
            "$2/parasitics/SS.spef" "$2/parasitics/FF.spef" \
            constraints/func.sdc constraints/shift.sdc "$technology"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1
results=$(realpath "$1")
signoff_out=$(realpath "$2")
database=$results/6_final.odb

# The parasitics must be signoff's, extracted from this very database
python3 - "$signoff_out/report.json" "$database" <<'PYTHON' || exit 1
import hashlib
import json
import sys

report_path, database_path = sys.argv[1:3]
try:
    with open(report_path) as handle:
        report = json.load(handle)
    status = report["checks"]["parasitics"]["status"]
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"FAIL {report_path} has no parasitics check ({type(error).__name__}: {error})")
    sys.exit(1)
if status != "pass":
    print(f"FAIL the parasitics check in {report_path} did not pass ({status})")
    sys.exit(1)
digest = hashlib.sha256()
with open(database_path, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
if digest.hexdigest() not in report.get("inputs", {}).values():
    print(f"FAIL {report_path} was not made on {database_path}")
    sys.exit(1)
PYTHON

mkdir -p "$3" || fail "cannot make $3"
out=$(realpath "$3")
work=$out/work
rm -rf "$work" "$out"/marina_ddc*
mkdir -p "$work/liberty"

# CLOCK GATE ARCS

python3 scripts/views_edit.py clock-gates "$platform" "$work/liberty" || exit 1

# SESSIONS

# Runs one openroad session; it passes only with exit code 0 and its last line
session() {
    local log=$1
    shift
    env "$@" VIEWS_DATABASE="$database" VIEWS_PLATFORM="$platform" \
        VIEWS_SEQUENTIAL="$work/liberty" \
        openroad -no_init -no_splash -threads 1 -exit "$project/scripts/views_write.tcl" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "views: done" ]; then
        grep -m 3 -E '^(Error|\[ERROR)' "$log"
        echo "FAIL openroad stopped, see $log"
        return 1
    fi
}

# The SDC is written at SS, after the tree, with the mode's own constraints.
# Each timing model gets a session to itself, since with both corners loaded
# the fast model takes the slow clock-to-output.
build_mode() {
    local mode=$1
    session "$work/${mode}_sdc.log" VIEWS_STEP=sdc VIEWS_CORNER=SS \
        VIEWS_SPEF="$signoff_out/parasitics/SS.spef" \
        VIEWS_CONSTRAINTS="$project/constraints/$mode.sdc" \
        VIEWS_OUTPUT="$work/${mode}_raw.sdc" || return 1
    python3 scripts/views_edit.py sdc "$work/${mode}_raw.sdc" "$out/marina_ddc_$mode.sdc" --mode "$mode" || return 1
    python3 scripts/views_edit.py model-sdc "$out/marina_ddc_$mode.sdc" "$work/${mode}_model.sdc" --mode "$mode" || return 1
    for corner in SS FF; do
        session "$work/${mode}_${corner}_model.log" VIEWS_STEP=model VIEWS_CORNER=$corner \
            VIEWS_SPEF="$signoff_out/parasitics/$corner.spef" \
            VIEWS_CONSTRAINTS="$work/${mode}_model.sdc" \
            VIEWS_LIBRARY="marina_ddc_${mode}_$corner" \
            VIEWS_OUTPUT="$work/${mode}_${corner}_raw.lib" || return 1
        python3 scripts/views_edit.py liberty "$work/${mode}_${corner}_raw.lib" \
            "$out/marina_ddc_${mode}_$corner.lib" --mode "$mode" --corner $corner || return 1
    done
}

# FLOW_SCAN_EN_FREE is the flow's own setting and would leave scan_en free
unset FLOW_SCAN_EN_FREE

session "$work/layout.log" VIEWS_STEP=layout VIEWS_OUTPUT="$work/layout" || exit 1
python3 scripts/views_edit.py lef "$work/layout.lef" "$out/marina_ddc.lef" --technology "$technology" || exit 1
python3 scripts/views_edit.py copy "$work/layout.v" "$out/marina_ddc.v" --kind verilog || exit 1

# Both modes side by side, one thread each
build_mode func > "$work/func.log" 2>&1 &
func_job=$!
build_mode shift > "$work/shift.log" 2>&1 &
shift_job=$!
status=0
for mode in func shift; do
    job=${mode}_job
    if ! wait ${!job}; then
        cat "$work/$mode.log"
        echo "FAIL $mode views, see $work/$mode.log"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

cp "$results/6_final.gds" "$out/marina_ddc.gds" || fail "cannot copy the GDS"
for corner in SS FF; do
    python3 scripts/views_edit.py copy "$signoff_out/parasitics/$corner.spef" "$out/marina_ddc_$corner.spef" \
        --kind spef --corner $corner || exit 1
done

# OUTPUTS

count=0
for name in marina_ddc.gds marina_ddc.lef marina_ddc.v marina_ddc_SS.spef marina_ddc_FF.spef \
            marina_ddc_func.sdc marina_ddc_shift.sdc \
            marina_ddc_func_SS.lib marina_ddc_func_FF.lib marina_ddc_shift_SS.lib marina_ddc_shift_FF.lib; do
    [ -s "$out/$name" ] || fail "$out/$name was not written"
    count=$((count + 1))
done
echo "PASS views: $count files in $out"
