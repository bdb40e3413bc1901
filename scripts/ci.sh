#!/usr/bin/env bash
# Runs the checks of a landing and ends with one line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

check lint make --no-print-directory lint
check function signoff run signoff/tre.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-function
check fourstate make --no-print-directory fourstate
check fourstate-broken make --no-print-directory fourstate-broken
check fourstate-lanes8 bash scripts/fourstate.sh --lanes=8
check floorplan-check-broken make --no-print-directory check-floorplan-bad
check place make --no-print-directory ci-place
check early signoff run signoff/tre.toml --early build/flow/results/ihp-sg13g2/tre/ci/3_place.odb --out build/signoff/ci-early

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
