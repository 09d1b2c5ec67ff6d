# -----------------------------------------------------------------------------
# steps.sh
# Run named steps, log each, count the failures
# -----------------------------------------------------------------------------

passed=0
failed=0
failures=()
results=/dev/null
declare -A lanes

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name (at $start s)"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name" >> "$results"
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "fail $name" >> "$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log"
    return 1
  fi
}

# -----------------------------------------------------------------------------
# Steps side by side
# -----------------------------------------------------------------------------

# lane NAME COMMAND...: run a step, or a function of steps, in the background
lane() {
  local name=$1
  shift
  : > "$logs/$name.results"
  (
    passed=0
    failed=0
    failures=()
    results=$logs/$name.results
    "$@"
    [ "$failed" -eq 0 ]
  ) > "$logs/$name.lane" 2>&1 &
  lanes[$name]=$!
}

# collect NAME...: wait for lanes, print their output and count their steps.
# A lane that stops early with no failed step, or loses its record, is a
# failure of its own.
collect() {
  local name status step_name
  for name; do
    wait "${lanes[$name]}"
    status=$?
    cat "$logs/$name.lane" 2> /dev/null
    if [ ! -f "$logs/$name.results" ]; then
      [ "$status" -ne 0 ] || status=1
      : > "$logs/$name.results"
    fi
    passed=$((passed + $(grep -c '^pass ' "$logs/$name.results")))
    for step_name in $(sed -n 's/^fail //p' "$logs/$name.results"); do
      failed=$((failed + 1))
      failures+=("$step_name")
    done
    cat "$logs/$name.results" >> "$results"
    if [ "$status" -ne 0 ] && ! grep -q '^fail ' "$logs/$name.results"; then
      failed=$((failed + 1))
      failures+=("$name")
      echo "fail $name" >> "$results"
      echo "FAIL $name: the lane stopped with status $status"
    fi
  done
}

summary() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$1: $passed passed, $failed failed, $SECONDS s"
  [ "$failed" -eq 0 ]
}
