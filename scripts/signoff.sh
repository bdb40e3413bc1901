#!/usr/bin/env bash
# Rebuilds the block from the committed files to GDS, runs the sign-off command on it, then the project's own
# checks on the final database and their failing cases. Ends with one line of counts. Outside CI: about two hours.
#   bash scripts/signoff.sh            the whole sequence
#   RECORD=1 bash scripts/signoff.sh   the sign-off run also renews runs/signoff.csv
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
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

record=()
if [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
fi

check flow make --no-print-directory eco NUM_CORES="$NUM_CORES"
check signoff signoff run signoff/tre.toml -j "$NUM_CORES" "${record[@]}" --out build/signoff/tre
check stage-report make --no-print-directory stage-report
check floorplan make --no-print-directory check-floorplan FLOW_VARIANT=eco2 FLOORPLAN_STAGE=6_final.odb
check scan-flush make --no-print-directory scan-flush
check scan-flush-broken make --no-print-directory scan-flush-broken
check idle-power make --no-print-directory idle-power
check idle-power-broken make --no-print-directory idle-power-broken
check clock-lead make --no-print-directory clock-lead
check clock-lead-broken make --no-print-directory clock-lead-broken
check port-clock make --no-print-directory port-clock
check port-clock-broken make --no-print-directory port-clock-broken
check fourstate make --no-print-directory fourstate
check fourstate-broken make --no-print-directory fourstate-broken

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
