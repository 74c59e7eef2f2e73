#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per check.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
}

# MODEL
step model_test python3 model/test_model.py
step cases_current python3 model/cases.py --check

# FUNCTION
step signoff_function signoff run signoff/dcr.toml --only lock,design,bench,mutants --out build/signoff/ci-function -j "$THREADS"

# FLOW TO GLOBAL PLACEMENT
step flow_place make place THREADS="$THREADS"
step signoff_early make early THREADS="$THREADS"
step floorplan_check make check-floorplan

# OWN CHECKS ON BAD INPUTS
step floorplan_check_fails make check-floorplan-bad

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
