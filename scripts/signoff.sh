#!/usr/bin/env bash
# Builds the block and then its kit-update ECO from this checkout to GDS and
# hand-off views, each with the sign-off command and our own checks. Only
# SIGNOFF PASS passes a sign-off step.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

mkdir -p build/release
threads=${SIGNOFF_THREADS:-12}

step "layout to GDS and hand-off views" make final views
closed_built=$?
step "signoff run, every check" signoff_verdict signoff/rxfe.toml build/release/signoff.log "PASS" \
  -j "$threads" --record --out build/signoff/full
step "layout checks" make check-layout
step "layout checks fail on their cases" make layout-cases
step "ECO stage stops on a database without global routes" make route-eco-case
step "scan shift through every chain of the final netlist" make scan-shift PLACED=build/rxfe/6_final.odb
step "four-state reset simulation and its bad case" make fourstate
step "floorplan and scan check" make check-floorplan

# Kit-update ECO
# make would build the closed block again for the ECO's start, so a failed
# closed build fails this step at once instead of spending hours on a retry.
if [ "$closed_built" -eq 0 ]; then
  step "ECO to GDS and hand-off views" make eco eco-views
else
  step "ECO to GDS and hand-off views: the closed block did not build" false
fi
step "signoff run on the ECO, every check" signoff_verdict signoff/rxfe_eco.toml build/release/signoff_eco.log "PASS" \
  -j "$threads" --record --out build/signoff/eco
step "ECO check" make eco-check
step "ECO check fails on its cases" make eco-check-cases
step "layout checks on the ECO" make check-layout LAYOUT_DB=build/rxfe_eco/6_final.odb LAYOUT_WORK=build/layout_checks/eco
step "scan shift through every chain of the ECO netlist" make scan-shift PLACED=build/rxfe_eco/6_final.odb \
  SCAN_WORK=build/scan/rxfe_eco_6_final

summary signoff
