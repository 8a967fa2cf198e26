#!/bin/bash
# Flow check for CI

set -euo pipefail
cd "$(dirname "$0")/.."

# Pin the threads of every layout run and of the equivalence check; the grade, 143 by default, picks
# the build folder, 160_spares builds release 2.1, the 160 MHz grade with spare islands, and
# reset_crossing builds release 2.2
threads=4
grade=${1:-143}
spares=0
reset_crossing=0
case $grade in
    143) placed=build/flow/3_place ;;
    160) placed=build/grade_160/flow/3_place ;;
    160_spares) grade=160; spares=1; placed=build/grade_160_spares/flow/3_place ;;
    reset_crossing) grade=160; spares=1; reset_crossing=1; placed=build/reset_crossing/flow/3_place ;;
    *) echo "ci_flow: FAIL unknown grade $grade, use 143, 160, 160_spares or reset_crossing"; exit 1 ;;
esac
setting="GRADE=$grade SPARES=$spares RESET_CROSSING=$reset_crossing THREADS=$threads"

# Run one part and report its time; stop at the first that fails
run_part() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci_flow: $name"
    if ! "$@"; then
        echo "ci_flow: FAIL in $name after $((SECONDS - start)) s"
        exit 1
    fi
    echo "ci_flow: $name took $((SECONDS - start)) s"
}

# Build synthesis and layout through placement, each stage only if its inputs changed
run_part "synthesis" make $setting synth
run_part "layout through placement" make $setting place
grep -E "^(worst slack|tns|place: functional|place: [0-9]+ cells)" $placed.log \
    || { echo "ci_flow: FAIL, no timing summary in $placed.log"; exit 1; }

# Check constraints, endpoints, macros and supplies on the placed database, and see each check
# fail on a fault planted in a copy
run_part "layout checks" make $setting $placed.checked
run_part "layout checks with planted faults" make $setting $placed.damage_checked

# Prove the placed netlist, scan stitched, equal to the RTL
run_part "equivalence" make $setting $placed.equivalent

# Hold the placement and settings to the floorplan and scan targets
run_part "floorplan check" scripts/check_floorplan $placed.def

# Show that the floorplan check fails on each fault planted in a damaged copy
run_part "floorplan check of a damaged copy" scripts/check_floorplan --damage $placed.def

# Measure the spare islands on the placement, and see the check fail without one island and with
# one spare flop behind a clock gate
if [ $spares = 1 ]; then
    run_part "spare check" scripts/spare_islands $placed.def
    run_part "spare check of damaged copies" scripts/spare_islands --damage --work build/ci/spare_islands_damage $placed.def
fi

echo "ci_flow: grade ${1:-143} passed in $SECONDS s"
