#!/usr/bin/env bash
# Runs the sign-off bench group on a scratch copy of the tree with one mutant patch applied.
# usage: scripts/mutant_bench.sh MUTANT; exits 0 when the bench catches the mutant, 1 when it does not, 2 on an error
set -euo pipefail
trap 'echo "MUTANT CHECK ERROR: $name"; exit 2' ERR
cd "$(dirname "$0")/.."

name=${1:?mutant name}
work=build/mutants/bench/$name
rm -rf "$work"
mkdir -p "$work"

git ls-files -z | rsync -a --from0 --files-from=- ./ "$work/"
patch -s -d "$work" -p1 < "tests/cases/mutants/$name.patch"

status=0
(cd "$work" && timeout 1200 signoff run signoff/rxfe.toml --only bench --out build/signoff/bench -j "${JOBS:-3}") > "$work.log" 2>&1 || status=$?
grep -E "^(PASS|FAIL) +bench|^SIGNOFF" "$work.log" || true

if grep -q "^FAIL  *bench" "$work.log"; then
  grep -l "BENCH FAIL" "$work"/build/signoff/bench/bench/run.*.log | sed 's|.*/run\.\(.*\)\.log|caught by \1|'
  echo "MUTANT CAUGHT: $name"
  exit 0
fi
echo "MUTANT NOT CAUGHT: $name (signoff exit $status)"
exit 1
