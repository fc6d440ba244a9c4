# sourced by the checks' faulty-input scripts, which set work and status

# expect RESULT NAME PATTERNS COMMAND...
# a faulty input must make the check fail and print every one of the
# patterns, which are separated by ';'. On the sound input it must pass.
expect() {
  local result=$1
  local name=$2
  local patterns=$3
  shift 3
  local out=$work/$name.out
  local code=0
  "$@" > "$out" 2>&1 || code=$?
  local missing=""
  local pattern
  IFS=';' read -ra list <<< "$patterns"
  for pattern in "${list[@]}"; do
    grep -q -E -- "$pattern" "$out" || missing="$missing '$pattern'"
  done
  if [ "$result" = pass ] && [ $code -eq 0 ] && [ -z "$missing" ]; then
    echo "PASS $name passes on the sound input"
  elif [ "$result" = fail ] && [ $code -ne 0 ] && [ -z "$missing" ]; then
    echo "PASS $name fails on the faulty input"
    for pattern in "${list[@]}"; do
      grep -E -- "$pattern" "$out" | head -2 | sed 's/^/  /'
    done
  else
    echo "FAIL $name: exit $code, expected to $result${missing:+, missing$missing}"
    tail -15 "$out" | sed 's/^/  /'
    status=1
  fi
}
