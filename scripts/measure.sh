#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

results=${1:-build/flow/results/asap7/marina_ddc/base}
signoff_out=${2:-}
mkdir -p "${MEASURE_WORK:-build/measure}"
work=$(cd "${MEASURE_WORK:-build/measure}" && pwd)
export MEASURE_WORK=$work

database=$results/6_final.odb
netlist=$results/6_final.v

# PARASITICS

# signoff's extraction (SS, TT and FF) is preferred to the flow's single SPEF
if [ -n "$signoff_out" ]; then
    corner_parasitics=$signoff_out/parasitics
    typical_parasitics=$signoff_out/parasitics/TT.spef
else
    corner_parasitics=$results/6_final.spef
    typical_parasitics=$results/6_final.spef
fi

# CHECKS

passed=0
failed=0

# Runs one check into its log and prints its verdict line. A check passes
# only with exit code 0, a PASS line and no FAIL line, whatever else it printed.
check() {
    local name=$1
    shift
    local log=$work/$name.log
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    local pass_line fail_line
    pass_line=$(grep -E '^PASS|, PASS$' "$log" | tail -n 1)
    fail_line=$(grep -E '^FAIL|, FAIL$' "$log" | head -n 1)
    if [ $status -eq 0 ] && [ -n "$pass_line" ] && [ -z "$fail_line" ]; then
        passed=$((passed + 1))
        printf '%-12s %s (%d s)\n' "$name" "$pass_line" $((SECONDS - start))
    else
        failed=$((failed + 1))
        printf '%-12s %s, see %s (%d s)\n' "$name" "${fail_line:-FAIL stopped with exit code $status}" "$log" $((SECONDS - start))
    fi
}

check slvt python3 scripts/slvt_share.py "$database"
check utilization env DATABASE="$database" openroad -no_init -no_splash -threads 4 -exit scripts/utilization.tcl
check spare_cells openroad -no_init -no_splash -exit -python scripts/spare_cells.py "$database" ${SPARE_EDITS:+--edits "$SPARE_EDITS"}
check clock_skew sh scripts/clock_skew.sh "$database" "$corner_parasitics"
check scan_shift python3 scripts/scan_shift_sim.py --netlist "$netlist" --chains "$results/scan_chains.txt" --work "$work/scan"
check four_state python3 scripts/four_state_sim.py --netlist "$netlist" --work "$work/four_state"
check power_ratio sh scripts/power_ratio.sh "$database" "$signoff_out"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
