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

# start_step NAME COMMAND...: a step run in the background, with its output
# and exit status in the log folder; finish_steps NAME... waits for them and
# counts each as step does
start_step() {
  local name="$1"
  shift
  local log="$log_dir/${name}.log"
  rm -f "$log_dir/${name}.status"
  (
    local start=$SECONDS
    "$@" >"$log" 2>&1
    echo "$? $((SECONDS - start))" >"$log_dir/${name}.status"
  ) &
}

finish_steps() {
  wait
  local name code seconds
  for name in "$@"; do
    code=1
    seconds=0
    if [ -s "$log_dir/${name}.status" ]; then
      read -r code seconds <"$log_dir/${name}.status"
    fi
    if [ "$code" = 0 ]; then
      passed=$((passed + 1))
      echo "PASS ${name} (${seconds} s, in the background)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL ${name} (${seconds} s, in the background), last lines of $log_dir/${name}.log:"
      tail -n 20 "$log_dir/${name}.log"
    fi
  done
}

# the last lines, and a failure unless every step passed
steps_verdict() {
  echo "failed steps: ${failures[*]:-none}"
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
