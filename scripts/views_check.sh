#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
project=$(pwd)

fail() {
    echo "FAIL $*"
    exit 1
}

[ $# -eq 4 ] || fail "usage: $0 VIEWS RESULTS SIGNOFF_OUT WORK"
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
tolerance=${VIEWS_TOLERANCE:-10}

# INPUTS

missing=0
for file in "$1/marina_ddc.lef" "$1/marina_ddc.v" "$1/marina_ddc_SS.spef" \
            "$1/marina_ddc_func.sdc" "$1/marina_ddc_shift.sdc" \
            "$1/marina_ddc_func_SS.lib" "$1/marina_ddc_func_FF.lib" \
            "$1/marina_ddc_shift_SS.lib" "$1/marina_ddc_shift_FF.lib" \
            "$2/6_final.odb" "$3/parasitics/SS.spef" "$3/parasitics/FF.spef" \
            tests/cases/views_wrapper.v; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1
views=$(realpath "$1")
database=$(realpath "$2/6_final.odb")
signoff_out=$(realpath "$3")
mkdir -p "$4" || fail "cannot make $4"
work=$(realpath "$4")
rm -rf "$work/liberty" "$work"/*.log "$work"/*.sdc "$work"/*.tsv "$work"/*.rst
mkdir -p "$work/liberty"
python3 scripts/views_edit.py clock-gates "$platform" "$work/liberty" || exit 1
export VIEWS_PLATFORM=$platform VIEWS_SEQUENTIAL=$work/liberty

# Runs one session of openroad or sta; it passes only with exit code 0 and
# its last line
session() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "views: done" ]; then
        grep -m 3 -E '^(FAIL|Error|\[ERROR)' "$log"
        echo "FAIL the session stopped, see $log"
        return 1
    fi
}

# ABSTRACT

VIEWS_LEF=$views/marina_ddc.lef VIEWS_LIBERTY=$views/marina_ddc_func_SS.lib \
    openroad -no_init -no_splash -threads 1 -exit scripts/views_check_lef.tcl > "$work/abstract.log" 2>&1
abstract=$?
grep -m 5 '^problem' "$work/abstract.log"
grep -E '^(tiny top|PASS|FAIL)' "$work/abstract.log"
grep -q '^PASS abstract' "$work/abstract.log" || abstract=1

# TIMING MODELS AGAINST THE FLAT RUN

# Ports declared constant on top of what the case analysis holds, to see
# the held-constant rule fail on a port that carries data
constants_func=${VIEWS_CONSTANTS_FUNC:-}
constants_shift=${VIEWS_CONSTANTS_SHIFT:-}

# The ports of one class in the flat run's selection
selected() {
    awk -v class="$2" '$1 == "SELECT" && $3 == class { print $2 }' "$1" | tr '\n' ' '
}

check_mode() {
    local mode=$1
    local constants=constants_$mode
    local status=0

    # The standalone SDC alone, on the netlist and SPEF views, in sta
    session "$work/${mode}_sdc.log" env VIEWS_SIDE=netlist VIEWS_CORNER=SS VIEWS_PORTS= VIEWS_CLOCKS= VIEWS_CONSTANTS= \
        VIEWS_NETLIST="$views/marina_ddc.v" VIEWS_SPEF="$views/marina_ddc_SS.spef" \
        VIEWS_SDC="$views/marina_ddc_$mode.sdc" \
        sta -no_init -no_splash -exit scripts/views_check_timing.tcl || status=1
    if [ $status -eq 0 ]; then
        grep -E '^(Warning|Error)' "$work/${mode}_sdc.log" && status=1
        grep -E '^(SDC|PASS|FAIL)' "$work/${mode}_sdc.log"
    fi

    for corner in SS FF; do
        local stem=$work/${mode}_$corner
        session "$stem.flat.log" env VIEWS_SIDE=flat VIEWS_CORNER=$corner VIEWS_CONSTANTS="${!constants}" \
            VIEWS_DATABASE="$database" VIEWS_SPEF="$signoff_out/parasitics/$corner.spef" \
            VIEWS_SDC="$views/marina_ddc_$mode.sdc" \
            openroad -no_init -no_splash -threads 1 -exit scripts/views_check_timing.tcl || { status=1; continue; }
        local ports clocks held
        ports=$(selected "$stem.flat.log" timed)
        clocks=$(selected "$stem.flat.log" clock)
        held=$(selected "$stem.flat.log" constant)
        for phase in nominal signoff; do
            python3 scripts/views_check.py wrapper "$views/marina_ddc_$mode.sdc" "$stem.flat.log" \
                "$stem.$phase.sdc" --mode $mode --phase $phase || { status=1; continue 2; }
            session "$stem.$phase.log" env VIEWS_SIDE=model VIEWS_PHASE=$phase VIEWS_CORNER=$corner \
                VIEWS_PORTS="$ports" VIEWS_CLOCKS="$clocks" VIEWS_CONSTANTS="$held" \
                VIEWS_LIBERTY="$views/marina_ddc_${mode}_$corner.lib" VIEWS_WRAPPER="$project/tests/cases/views_wrapper.v" \
                VIEWS_SDC="$stem.$phase.sdc" \
                sta -no_init -no_splash -exit scripts/views_check_timing.tcl || { status=1; continue 2; }
        done
        python3 scripts/views_check.py compare "$stem.flat.log" "$stem.nominal.log" "$stem.signoff.log" \
            "$stem.tsv" --mode $mode --corner $corner --tolerance "$tolerance" || status=1
    done
    return $status
}

# Both modes side by side, one thread each
check_mode func > "$work/func.log" 2>&1 &
func_job=$!
check_mode shift > "$work/shift.log" 2>&1 &
shift_job=$!
timing=0
for mode in func shift; do
    job=${mode}_job
    wait ${!job} || timing=1
    grep -E '^(SDC|PORTS|PASS|FAIL)' "$work/$mode.log"
done

cat "$work"/func_SS.tsv "$work"/func_FF.tsv "$work"/shift_SS.tsv "$work"/shift_FF.tsv > "$work/comparison.tsv" 2>/dev/null
python3 scripts/views_check.py table "$work/comparison.tsv" "$work/comparison.rst" "$work/summary.rst" || timing=1

if [ $abstract -ne 0 ] || [ $timing -ne 0 ]; then
    echo "FAIL views check, see $work"
    exit 1
fi
echo "PASS views check: abstract, standalone SDCs, and timing models within $tolerance ps or 1% of the period of the flat run at every timed port"
