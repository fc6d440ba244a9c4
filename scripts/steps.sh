# sourced by the CI and sign-off drivers, which set log_dir

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs the command with its output in the log folder
# and counts it
step() {
  local name="$1"
  shift
  local log="$log_dir/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL ${name} ($((SECONDS - start)) s), last lines of ${log}:"
    tail -n 20 "$log"
  fi
}

# the last lines, and a failure unless every step passed
steps_verdict() {
  echo "failed steps: ${failures[*]:-none}"
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
