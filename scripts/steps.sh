# Step runner shared by ci.sh and signoff.sh: keeps going after a failure and counts
passed=0
failed=0
failures=()
verdicts=()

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
    return 1
  fi
}

# A run of the given configuration passes on the verdicts given after the log name
signoff_verdict() {
  local toml=$1
  local log=$2
  local accepted=$3
  shift 3
  signoff run "$toml" "$@" 2>&1 | tee "$log"
  local verdict level
  read -r verdict level < <(tail -1 "$log" | awk '$1 == "SIGNOFF" { print $2, $3 }')
  verdicts+=("${level:-$toml}: ${verdict:-no verdict} ($log)")
  [[ -n $verdict && " $accepted " == *" $verdict "* ]]
}

summary() {
  local name=$1
  echo
  for verdict in "${verdicts[@]}"; do
    echo "verdict $verdict"
  done
  for failure in "${failures[@]}"; do
    echo "failed: $failure"
  done
  echo "$name: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
