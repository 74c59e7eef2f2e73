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

# Runs an own check and fails on any FAIL item that signoff/pending does not list as
# floorplan/ITEM, and on a check that did not run at all.
listed_misses() {
    local log=$1
    "${@:2}" >"$log" 2>&1
    local status=$?
    grep -q '^PASS ' "$log" || { echo "no PASS line: the check did not run"; return 1; }
    local unlisted=0
    while read -r item; do
        if grep -q "^floorplan/$item " signoff/pending; then
            echo "listed miss: $item"
        else
            echo "unlisted failure: $item"
            unlisted=1
        fi
    done < <(grep '^FAIL ' "$log" | sed 's/^FAIL \([a-z_]*\):.*/\1/')
    if [ "$status" -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
        echo "the check exited with $status and printed no FAIL line"
        return 1
    fi
    return $unlisted
}

# MODEL
step model_test python3 model/test_model.py
step cases_current python3 model/cases.py --check

# FUNCTION
step signoff_function signoff run signoff/dcr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j "$THREADS"

# FLOW TO DETAILED PLACEMENT
# Detailed placement is run only for the floorplan check's clock reach, which needs the registers
# where the legaliser leaves them. It adds about four minutes.
step flow_place make place THREADS="$THREADS"
step signoff_early make early THREADS="$THREADS"
step flow_detail_place make detail-place THREADS="$THREADS"
step floorplan_check listed_misses "$LOGS/check_floorplan.log" make check-floorplan THREADS="$THREADS"

# OWN CHECKS
step switch_over make switch-over
step reset_x make reset-x
step copy_inputs make copy-inputs
step utilization make utilization THREADS="$THREADS"
step scan_chains make check-scan THREADS="$THREADS"
step scan_shift make scan-shift THREADS="$THREADS"

# OWN CHECKS ON BAD INPUTS
step floorplan_check_fails make check-floorplan-bad
step own_checks_fail make own-checks-bad THREADS="$THREADS"
step scan_chains_fail make check-scan-bad THREADS="$THREADS"
step scan_shift_fail make scan-shift-bad THREADS="$THREADS"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed: ${failures[*]}"
    exit 1
fi
