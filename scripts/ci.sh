#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=build/flow/results/asap7/marina_ddc/base
passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "-- $name passed"
    else
        failed=$((failed + 1))
        echo "-- $name FAILED"
    fi
}

# FUNCTION CHECKS, BESIDE THE FLOW

signoff run signoff/marina_ddc.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci_function > build/ci/function.log 2>&1 &
function_job=$!

# MODEL AND OWN SIMULATIONS

step model-test make --no-print-directory model-test
step four-state make --no-print-directory four-state

# FLOW THROUGH PLACEMENT

step place make --no-print-directory place
step check-floorplan make --no-print-directory check-floorplan
step early signoff run signoff/marina_ddc.toml --early "$RESULTS/3_place.odb" --out build/signoff/ci_early

# FUNCTION RESULT

wait_for_function() {
    wait "$function_job"
    local status=$?
    cat build/ci/function.log
    return $status
}
step function wait_for_function

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
