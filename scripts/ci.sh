#!/usr/bin/env bash
# Runs every landing check in turn, keeps going after a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

source scripts/steps.sh

signoff_ok() {
  signoff_verdict signoff/rxfe.toml "$1" "PARTIAL PASS OPEN" "${@:2}"
}

mkdir -p build/ci
threads=${CI_THREADS:-9}

# The flow runs beside the sign-off groups, since neither reads the other's results
make global_place > build/ci/flow.log 2>&1 &
flow_pid=$!

flow_result() {
  local status=0
  wait "$flow_pid" || status=$?
  tail -5 build/ci/flow.log
  return "$status"
}

step "model tests" python3 -m pytest -q -p no:cacheprovider model/test_model.py
step "vectors up to date" bash -c 'python3 model/make_vectors.py --out build/ci/vectors > /dev/null && diff -r -q tb/vectors build/ci/vectors'
step "signoff lock, design, bench" signoff_ok build/ci/bench.log -j "$threads" --only lock,design,bench --out build/signoff/ci_bench
step "bench stops on vector files without the generator line" bash scripts/vector_headers.sh build/signoff/ci_bench/bench/obj/bench
step "signoff coverage, mutants" signoff_ok build/ci/mutants.log -j "$threads" --only coverage,mutants --out build/signoff/ci_mutants
step "four-state reset simulation" bash scripts/fourstate.sh
step "four-state check fails on its bad case" bash -c '! bash scripts/fourstate.sh tests/cases/fourstate_bad/rxfe.sv > build/ci/fourstate_bad.log && grep -q "^FOURSTATE FAIL: [0-9]* unknown control outputs" build/ci/fourstate_bad.log'
step "reset structure check" python3 scripts/reset_check.py
step "reset check fails on its bad case" bash -c '! python3 scripts/reset_check.py tests/cases/reset_check_bad/rxfe_reset_sync.sv > build/ci/reset_check_bad.log && grep -q "^RESET CHECK FAIL: [0-9]* reset paths" build/ci/reset_check_bad.log'
step "flow through global placement" flow_result
step "kit-update scripts fail on their bad inputs" make eco-kit-cases
step "signoff early on the placed database" signoff_ok build/ci/early.log -j "$threads" --early build/rxfe/4_1_global_place.odb --out build/signoff/ci_early
step "floorplan and scan check" make check-floorplan

summary ci
