# Step runner shared by ci.sh and signoff.sh: keeps going after a failure and counts
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A run passes on the verdicts given after the log name
signoff_verdict() {
  local log=$1
  local verdicts=$2
  shift 2
  signoff run signoff/rxfe.toml "$@" 2>&1 | tee "$log"
  local verdict
  verdict=$(tail -1 "$log" | awk '$1 == "SIGNOFF" { print $2 }')
  [[ -n $verdict && " $verdicts " == *" $verdict "* ]]
}

summary() {
  local name=$1
  echo
  for failure in "${failures[@]}"; do
    echo "failed: $failure"
  done
  echo "$name: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
