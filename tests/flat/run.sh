#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
source scripts/grade.sh || exit 1

layout_tool=${PNR_TOOL:-$(sed -n 's/^PNR_TOOL *:= *//p' tools/tools.mk)}
if [ -z "$layout_tool" ]; then
  echo "FAIL flat timing: no layout tool in PNR_TOOL or tools/tools.mk"
  exit 1
fi
work=${FLAT_BUILD:-build/${grade_dir}flat}
runs=${FLAT_RUNS:-func:SS shift:SS bist:SS func:FF shift:FF bist:FF}
export THREADS=${THREADS:-4}
mkdir -p "$work"

# figure NAME [FIELD]: one figure of the session's summary, empty if absent
figure() {
  awk -v name="$1" -v field="${2:-2}" '$1 == name { print $field }' "$dir/summary.txt"
}

# show NAME [FIELD]: the figure for the table
show() {
  local value
  value=$(figure "$@" 2>/dev/null)
  echo "${value:--}"
}

number() {
  [[ $1 =~ ^-?[0-9]+(\.[0-9]+)?$ ]]
}

# below A B: true when A < B
below() {
  awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}

table=$work/summary.txt
format="%-6s %-6s %9s %12s %7s %9s %12s %7s %9s %8s %6s %7s  %s\n"
printf "$format" mode corner setup_ps setup_tns_ps failing hold_ps hold_tns_ps failing insertion skew_ps time_s peak_mb verdict \
  > "$table"
passed=0
failed=0
problems=()

for run in $runs; do
  mode=${run%%:*}
  corner=${run##*:}
  dir=$work/${mode}_${corner,,}
  rm -rf "$dir"
  mkdir -p "$dir"

  start=$SECONDS
  session=(env SDC_MODE="$mode" CORNER="$corner" FLAT_OUT="$dir" timeout 1800 "$layout_tool" -exit tests/flat/flat_timing.tcl)
  if [ -x /usr/bin/time ]; then
    session=(/usr/bin/time -f %M -o "$dir/memory.txt" "${session[@]}")
  fi
  "${session[@]}" > "$dir/session.log" 2>&1
  code=$?
  seconds=$((SECONDS - start))
  memory=-
  if [ -s "$dir/memory.txt" ]; then
    memory=$(awk 'END { printf "%.0f", $1 / 1024 }' "$dir/memory.txt")
  fi

  # judge
  reasons=()
  if [ $code -ne 0 ]; then
    cause=$(grep -m1 'FLOW-CHECK FAILED' "$dir/session.log" || grep -m1 -E 'Error|ERROR' "$dir/session.log" || tail -1 "$dir/session.log")
    reasons+=("session exited $code: $cause")
  elif [ ! -s "$dir/summary.txt" ]; then
    reasons+=("no summary")
  else
    for name in setup_wns_ps setup_tns_ps setup_violations hold_wns_ps hold_tns_ps hold_violations; do
      number "$(figure $name)" || reasons+=("$name unreadable")
    done
    if number "$(figure setup_wns_ps)" && below "$(figure setup_wns_ps)" 0; then
      reasons+=("setup slack $(figure setup_wns_ps) ps")
    fi
    if number "$(figure hold_wns_ps)" && below "$(figure hold_wns_ps)" 0; then
      reasons+=("hold slack $(figure hold_wns_ps) ps")
    fi
    if [ "$mode:$corner" = func:SS ] && [ -z "$(figure insertion_limit_ps)" ]; then
      reasons+=("no clock limits in the summary")
    fi
    if [ -n "$(figure insertion_limit_ps)" ]; then
      insertion=$(figure insertion_ps 3)
      skew=$(figure skew_ps)
      insertion_limit=$(figure insertion_limit_ps)
      skew_limit=$(figure skew_limit_ps)
      for value in "$insertion" "$skew" "$insertion_limit" "$skew_limit"; do
        number "$value" || reasons+=("clock figures unreadable")
      done
      if number "$insertion" && number "$insertion_limit" && below "$insertion_limit" "$insertion"; then
        reasons+=("insertion $insertion ps over $insertion_limit ps")
      fi
      if number "$skew" && number "$skew_limit" && below "$skew_limit" "$skew"; then
        reasons+=("skew $skew ps over $skew_limit ps")
      fi
    fi
  fi

  if [ ${#reasons[@]} -eq 0 ]; then
    verdict=pass
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    for reason in "${reasons[@]}"; do
      problems+=("FAIL $mode $corner: $reason")
    done
  fi
  printf "$format" "$mode" "$corner" "$(show setup_wns_ps)" "$(show setup_tns_ps)" "$(show setup_violations)" \
    "$(show hold_wns_ps)" "$(show hold_tns_ps)" "$(show hold_violations)" "$(show insertion_ps 3)" "$(show skew_ps)" \
    "$seconds" "$memory" "$verdict" >> "$table"
done

if [ $((passed + failed)) -eq 0 ]; then
  problems+=("FAIL no session in FLAT_RUNS")
  failed=1
fi
{
  echo
  for problem in "${problems[@]}"; do
    echo "$problem"
  done
  echo "flat: $passed passed, $failed failed"
} >> "$table"
cat "$table"
[ $failed -eq 0 ]
