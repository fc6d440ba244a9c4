#!/usr/bin/env bash
# the ECO top of the grade, whose database is the grade's top's: its DEF and
# netlist against the top's own
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

reference=${TOP_REFERENCE:-build/${grade_dir}vaslui}
codes=build/${grade_dir}codes/vaslui

status=0
for file in final.def final.v; do
  missing=0
  for folder in "$reference" "$codes"; do
    if [ ! -s "$folder/$file" ]; then
      echo "FAIL top match: no $folder/$file"
      missing=1
      status=1
    fi
  done
  [ $missing -eq 0 ] || continue
  if cmp -s "$codes/$file" "$reference/$file"; then
    echo "PASS top match: $codes/$file equals $reference/$file"
  else
    echo "FAIL top match: $codes/$file differs from $reference/$file"
    status=1
  fi
done
exit $status
