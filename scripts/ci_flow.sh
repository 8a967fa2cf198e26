#!/bin/bash
# Flow check for CI

set -euo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}

# Build from synthesis through placement, each stage only if its inputs changed
echo "ci_flow: synthesis and layout through placement, $threads threads"
make THREADS=$threads place

# Check constraints, macros and supplies, the floorplan and scan targets, and equivalence
echo "ci_flow: checks of the placement"
make THREADS=$threads check_flow

# Show that the floorplan check fails on a damaged copy
echo "ci_flow: the floorplan check must fail on a damaged copy"
if scripts/check_floorplan --damage build/flow/3_place.def; then
    echo "ci_flow: FAIL, the floorplan check passed a damaged placement"
    exit 1
fi
echo "ci_flow: the damaged copy failed as it should"
echo "ci_flow: passed"
