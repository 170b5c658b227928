#!/usr/bin/env bash
# Builds the block from this checkout to GDS and hand-off views, then runs the
# sign-off command and our own checks. Only SIGNOFF PASS passes its step.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/release
threads=${SIGNOFF_THREADS:-12}

step "layout to GDS and hand-off views" make final views
step "signoff run, every check" signoff_verdict build/release/signoff.log "PASS" -j "$threads" --record --out build/signoff/full
step "layout checks" make check-layout
step "layout checks fail on their cases" make layout-cases
step "ECO stage stops on a database without global routes" make route-eco-case
step "scan shift through every chain of the final netlist" make scan-shift PLACED=build/rxfe/6_final.odb
step "four-state reset simulation and its bad case" make fourstate
step "floorplan and scan check" make check-floorplan

summary signoff
