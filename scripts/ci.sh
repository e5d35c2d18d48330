#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

elapsed() {
    local seconds=$((SECONDS - $1))
    printf '%d:%02d' $((seconds / 60)) $((seconds % 60))
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name passed in $(elapsed "$start")"
        return 0
    fi
    failed=$((failed + 1))
    echo "-- $name FAILED in $(elapsed "$start")"
    return 1
}

skip() {
    failed=$((failed + 1))
    echo "-- $1 FAILED, not run after a failed flow"
}

# FUNCTION CHECKS, BESIDE THE FLOW

# Three cores while synthesis runs on one, so the trial stays on four
(
    start=$SECONDS
    signoff run signoff/marina_ddc.toml --only lock,design,bench,coverage,mutants -j 3 \
        --out build/signoff/ci_function
    status=$?
    echo "function checks took $(elapsed "$start") beside the flow"
    exit $status
) > build/ci/function.log 2>&1 &
function_job=$!

# MODEL AND OWN SIMULATIONS

step model-test make --no-print-directory model-test
step four-state make --no-print-directory four-state

# FLOW THROUGH GLOBAL PLACEMENT

# The checks would start the failed flow again, so they count as failed
# without running
if step global-place make --no-print-directory global-place; then
    step check-floorplan make --no-print-directory check-floorplan
    step early make --no-print-directory early EARLY_OUT=build/signoff/ci_early
else
    skip check-floorplan
    skip early
fi

# FUNCTION RESULT

wait_for_function() {
    wait "$function_job"
    local status=$?
    cat build/ci/function.log
    return $status
}
step function wait_for_function

echo "$passed passed, $failed failed in $(elapsed 0)"
[ "$failed" -eq 0 ]
