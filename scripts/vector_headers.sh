#!/usr/bin/env bash
# The bench must stop on a vector file without the generator's first line, for each of its five readers.
# usage: scripts/vector_headers.sh [BENCH]   (default: the binary of the last make bench)
set -euo pipefail
cd "$(dirname "$0")/.."

bench=${1:-build/signoff/bench/bench/obj/bench}
if [ ! -x "$bench" ] || [ "$bench" -ot tb/rxfe_tb.sv ]; then
  echo "VECTOR HEADER CHECK FAIL: $bench is missing or older than tb/rxfe_tb.sv (run make bench first)"
  exit 1
fi

# The header comes from a file the model wrote, so a generator that drops it fails here too
header=$(head -1 tb/vectors/flush.info)
case=tests/cases/vector_headers
work=build/vector_headers
failed=0

for kind in info cfg exp starts stim; do
  dir=$work/$kind
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in "$case"/flush.*; do
    target=$dir/$(basename "$file")
    if [ "$file" = "$case/flush.$kind" ]; then
      cp "$file" "$target"
    else
      { echo "$header"; cat "$file"; } > "$target"
    fi
  done

  status=0
  timeout 120 "$bench" +test=flush "+vectors=$dir/" > "$dir/run.log" 2>&1 || status=$?
  if grep -q "^BENCH FAIL" "$dir/run.log" &&
     grep -q "ERROR .*: $dir/flush.$kind does not begin with the line '$header'" "$dir/run.log"; then
    echo "stopped on flush.$kind"
  else
    echo "did not stop on flush.$kind (exit $status, $dir/run.log)"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "VECTOR HEADER CHECK FAIL"
  exit 1
fi
echo "VECTOR HEADER CHECK PASS"
