#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

slice_odb=${METRICS_SLICE:-build/${grade_dir}vaslui_slice/final.odb}
top_odb=${METRICS_TOP:-build/${grade_dir}vaslui/final.odb}
out=${METRICS_OUT:-build/${grade_dir}metrics}
summary=$out/summary.txt

# the router is named in tools/ only
router=${PNR_TOOL:-$(sed -n 's/^PNR_TOOL *:= *//p' tools/tools.mk)}
if [ -z "$router" ]; then
  echo "FAIL metrics: no router in PNR_TOOL or tools/tools.mk"
  exit 1
fi

mkdir -p "$out"
rm -f "$summary" "$out"/vaslui_slice.txt "$out"/vaslui.txt
status=0

# measure LEVEL ODB
# a level passes only when its session exits 0 and its figures end with
# "limits missed: 0"
measure() {
  local level=$1
  local odb=$2
  local log=$out/$level.log
  local code=0
  if [ ! -s "$odb" ]; then
    echo "FAIL read $level: no database $odb" > "$out/$level.txt"
    status=1
    return
  fi
  METRICS_LEVEL=$level METRICS_ODB=$odb METRICS_OUT=$out \
    timeout 600 "$router" -exit tests/metrics/level_metrics.tcl > "$log" 2>&1 || code=$?
  if [ ! -s "$out/$level.txt" ]; then
    echo "FAIL read $level: the session wrote no figures (exit $code)" > "$out/$level.txt"
    grep -v -E '^(read |PASS |FAIL )' "$log" | tail -3 | sed 's/^/  /' >> "$out/$level.txt"
  elif ! tail -1 "$out/$level.txt" | grep -q -E '^(limits missed: [0-9]+|FAIL read .*)$'; then
    echo "FAIL read $level: the session ended before its last line (exit $code)" >> "$out/$level.txt"
    grep -v -E '^(read |PASS |FAIL )' "$log" | tail -3 | sed 's/^/  /' >> "$out/$level.txt"
  fi
  [ $code -eq 0 ] && [ "$(tail -1 "$out/$level.txt")" = "limits missed: 0" ] || status=1
}

measure vaslui_slice "$slice_odb"
measure vaslui "$top_odb"

{
  cat "$out/vaslui_slice.txt"
  echo
  cat "$out/vaslui.txt"
  echo
  if [ $status -eq 0 ]; then
    echo "PASS level metrics"
  else
    echo "FAIL level metrics: $(cat "$out/vaslui_slice.txt" "$out/vaslui.txt" | grep -c '^FAIL ') failed"
  fi
} > "$summary"
grep -E '^(PASS|FAIL)' "$summary"
echo "summary in $summary"
exit $status
