#!/usr/bin/env bash
# Runs every CI step, carries on past a failure, and closes on one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Sign-off verdicts are read from the last line, since PARTIAL exits 0 too.
signoff_partial() {
    "$@" | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

# FUNCTION
step model make --no-print-directory check-cases
step signoff-function signoff_partial signoff run signoff/sounder.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step xcheck make --no-print-directory xcheck
step xcheck-bad make --no-print-directory xcheck-bad

# RUN TIME
step stage-times-bad make --no-print-directory stage-times-bad

# FLOW THROUGH PLACEMENT
step place make --no-print-directory place
step xcheck-netlist make --no-print-directory xcheck-netlist
step xcheck-netlist-bad make --no-print-directory xcheck-netlist-bad
step check-cells make --no-print-directory check-cells
step check-cells-bad make --no-print-directory check-cells-bad
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-bad make --no-print-directory check-floorplan-bad
step check-flow make --no-print-directory check-flow
step check-flow-bad make --no-print-directory check-flow-bad
step signoff-early signoff_partial make --no-print-directory early

# SCAN SHIFT ON THE PLACED NETLIST
PLACED=build/flow/results/asap7/sounder/base/3_place.odb
step scan-flush make --no-print-directory scan-flush SCAN_DB=$PLACED
step scan-flush-bad make --no-print-directory scan-flush-bad SCAN_DB=$PLACED

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
