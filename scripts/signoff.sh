#!/usr/bin/env bash
# Rebuilds the block from the committed files to GDS, runs the sign-off command on it, then the project's own
# checks on the final database and their failing cases; then the same for the ECO revision (ECO A and ECO B on the
# routed base, signoff/tre_eco.toml), for the metal-only revision (both ECOs on the base's spare cells,
# signoff/tre_metal.toml), and the hand-off views of all three. Ends with one line of counts. Outside CI: about
# seven hours at 8 cores.
#   bash scripts/signoff.sh            the whole sequence
#   RECORD=1 bash scripts/signoff.sh   each sign-off run also renews its rows of runs/signoff.csv
#   RELEASE=1 bash scripts/signoff.sh  each sign-off run applies the release bars, against the recorded figures
#   PART=base, PART=eco or PART=metal  one revision only; eco and metal need the base's routed database in build/
#   PART=eco-broken                    the ECO revision's failing cases alone, on its results in build/
#   CHECKS_ONLY=1                      a part's own checks on its results in build/, without layout and sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

NUM_CORES=${NUM_CORES:-8}
passed=0
failed=0
failures=()

# CHECKS_ONLY leaves out the steps that lay out and sign off.
layout_steps=" flow signoff eco-layout eco-signoff eco-a-signoff metal-layout metal-signoff "
check() {
    local name=$1
    shift
    if [ "${CHECKS_ONLY:-0}" = 1 ] && [[ $layout_steps == *" $name "* ]]; then
        echo "=== $name: left out (CHECKS_ONLY)"
        return
    fi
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

# A release compares its figures with the record, so the two never go together.
record=()
if [ "${RECORD:-0}" = 1 ] && [ "${RELEASE:-0}" = 1 ]; then
    echo "signoff.sh: RECORD and RELEASE go in runs of their own"
    exit 2
elif [ "${RECORD:-0}" = 1 ]; then
    record=(--record)
elif [ "${RELEASE:-0}" = 1 ]; then
    record=(--release)
fi

part=${PART:-all}
case "$part" in
    all | base | eco | metal | eco-broken) ;;
    *) echo "signoff.sh: PART is all, base, eco, metal or eco-broken, not $part"; exit 2 ;;
esac

if [ "$part" = all ] || [ "$part" = base ]; then
    check flow make --no-print-directory eco NUM_CORES="$NUM_CORES"
    check signoff signoff run signoff/tre.toml -j "$NUM_CORES" "${record[@]}" --out build/signoff/tre
    check stage-report make --no-print-directory stage-report
    check test-inputs make --no-print-directory test-input-report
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
    check views make --no-print-directory views views-check
    check views-broken make --no-print-directory views-check-broken
    check spares make --no-print-directory spare-report
    check spares-broken make --no-print-directory spare-report-broken
fi

# ECO REVISION
# ECO A and then ECO B on the base's routed database (eco/layout.mk), the sign-off of both together and of ECO A
# alone, and the own checks on the revision with both, each with the patched copy's bench or RTL where the check
# simulates, and each check's failing case on a spoiled copy of that revision.
eco_checks=build/checks/eco_ab
eco_broken() {
    check eco-scan-flush-broken make --no-print-directory scan-flush-broken CHECKS_VARIANT=eco_ab \
        CHECKS_WORK=$eco_checks
    check eco-idle-power-broken make --no-print-directory idle-power-broken CHECKS_VARIANT=eco_ab \
        CHECKS_WORK=$eco_checks POWER_BENCH=build/eco_rtl/ab/design_root.json
    check eco-clock-lead-broken make --no-print-directory clock-lead-broken CHECKS_VARIANT=eco_ab \
        CHECKS_WORK=$eco_checks
    check eco-port-clock-broken make --no-print-directory port-clock-broken PORT_CLOCK_VARIANT=eco_ab \
        PORT_CLOCK_LOG="$PWD/$eco_checks/port_clock"
    check eco-fourstate-broken bash -c '! bash scripts/fourstate.sh --source=build/eco_rtl/ab --skip-reset'
    check eco-a-fourstate-broken bash -c '! bash scripts/fourstate.sh --source=build/eco_rtl/a --skip-reset'
    check eco-views-broken make --no-print-directory views-check-broken VIEW_VARIANT=eco_ab \
        VIEW_SIGNOFF=signoff/tre_eco.toml
}

if [ "$part" = all ] || [ "$part" = eco ]; then
    check eco-layout make --no-print-directory eco-ab ECO_THREADS="$NUM_CORES"
    check eco-signoff signoff run signoff/tre_eco.toml -j "$NUM_CORES" "${record[@]}" --out build/signoff/tre_eco
    check eco-a-signoff signoff run signoff/tre_eco_a.toml -j "$NUM_CORES" "${record[@]}" --out build/signoff/tre_eco_a
    check eco-test-inputs make --no-print-directory test-input-report TEST_INPUT_VARIANT=eco_ab \
        TEST_INPUT_SIGNOFF=$PWD/build/signoff/tre_eco
    check eco-floorplan make --no-print-directory check-floorplan FLOW_VARIANT=eco_ab FLOORPLAN_STAGE=6_final.odb
    check eco-scan-flush make --no-print-directory scan-flush CHECKS_VARIANT=eco_ab CHECKS_WORK=$eco_checks
    check eco-idle-power make --no-print-directory idle-power CHECKS_VARIANT=eco_ab CHECKS_WORK=$eco_checks \
        POWER_BENCH=build/eco_rtl/ab/design_root.json
    check eco-clock-lead make --no-print-directory clock-lead CHECKS_VARIANT=eco_ab CHECKS_WORK=$eco_checks
    check eco-port-clock make --no-print-directory port-clock PORT_CLOCK_VARIANT=eco_ab \
        PORT_CLOCK_SPEF="$PWD/build/signoff/tre_eco/parasitics/slow_1p08V_125C.spef" \
        PORT_CLOCK_LOG="$PWD/$eco_checks/port_clock"
    check eco-fourstate bash scripts/fourstate.sh --source=build/eco_rtl/ab
    check eco-a-fourstate bash scripts/fourstate.sh --source=build/eco_rtl/a
    check eco-views make --no-print-directory views views-check VIEW_VARIANT=eco_ab VIEW_SIGNOFF=signoff/tre_eco.toml
    check eco-spares make --no-print-directory spare-report SPARE_VARIANT=eco_ab
    check eco-a-spares make --no-print-directory spare-report SPARE_VARIANT=eco_a
    eco_broken
fi

# METAL-ONLY REVISION
# ECO A and ECO B on the base's spare cells, metal and vias alone (eco/layout/metal.tcl), its sign-off, and the own
# checks on it with the A+B copy's bench or RTL where the check simulates, each with its failing case.
metal_checks=build/checks/metal
if [ "$part" = all ] || [ "$part" = metal ]; then
    check metal-layout make --no-print-directory eco-metal ECO_THREADS="$NUM_CORES"
    check metal-signoff signoff run signoff/tre_metal.toml -j "$NUM_CORES" "${record[@]}" --out build/signoff/tre_metal
    check metal-test-inputs make --no-print-directory test-input-report TEST_INPUT_VARIANT=metal \
        TEST_INPUT_SIGNOFF=$PWD/build/signoff/tre_metal
    check metal-floorplan make --no-print-directory check-floorplan FLOW_VARIANT=metal FLOORPLAN_STAGE=6_final.odb
    check metal-scan-flush make --no-print-directory scan-flush CHECKS_VARIANT=metal CHECKS_WORK=$metal_checks
    check metal-idle-power make --no-print-directory idle-power CHECKS_VARIANT=metal CHECKS_WORK=$metal_checks \
        POWER_BENCH=build/eco_rtl/ab/design_root.json
    check metal-clock-lead make --no-print-directory clock-lead CHECKS_VARIANT=metal CHECKS_WORK=$metal_checks
    check metal-port-clock make --no-print-directory port-clock PORT_CLOCK_VARIANT=metal \
        PORT_CLOCK_SPEF="$PWD/build/signoff/tre_metal/parasitics/slow_1p08V_125C.spef" \
        PORT_CLOCK_LOG="$PWD/$metal_checks/port_clock"
    check metal-fourstate bash scripts/fourstate.sh --source=build/eco_rtl/ab
    check metal-views make --no-print-directory views views-check VIEW_VARIANT=metal VIEW_SIGNOFF=signoff/tre_metal.toml
    check metal-spares make --no-print-directory spare-report SPARE_VARIANT=metal SPARE_MODE=metal
    check metal-masks make --no-print-directory metal-masks
    check metal-scan-flush-broken make --no-print-directory scan-flush-broken CHECKS_VARIANT=metal \
        CHECKS_WORK=$metal_checks
    check metal-idle-power-broken make --no-print-directory idle-power-broken CHECKS_VARIANT=metal \
        CHECKS_WORK=$metal_checks POWER_BENCH=build/eco_rtl/ab/design_root.json
    check metal-clock-lead-broken make --no-print-directory clock-lead-broken CHECKS_VARIANT=metal \
        CHECKS_WORK=$metal_checks
    check metal-port-clock-broken make --no-print-directory port-clock-broken PORT_CLOCK_VARIANT=metal \
        PORT_CLOCK_LOG="$PWD/$metal_checks/port_clock"
    check metal-fourstate-broken bash -c '! bash scripts/fourstate.sh --source=build/eco_rtl/ab --skip-reset'
    check metal-views-broken make --no-print-directory views-check-broken VIEW_VARIANT=metal \
        VIEW_SIGNOFF=signoff/tre_metal.toml
    check metal-masks-broken make --no-print-directory metal-masks-broken
    check metal-spares-broken make --no-print-directory spare-report-broken SPARE_VARIANT=metal SPARE_MODE=metal
fi

# The ECO revision's failing cases alone, on its built results.
if [ "$part" = eco-broken ]; then
    eco_broken
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
