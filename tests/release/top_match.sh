#!/usr/bin/env bash
# the ECO top of the grade, whose database is the released top's: its DEF
# and netlist against the digests of release 1.2's top
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

list=${RELEASE_DIGESTS:-runs/release_1_2.sha256}
codes=build/${grade_dir}codes/vaslui
if [ ! -s "$list" ]; then
  echo "FAIL top match: no digest list $list"
  exit 1
fi

status=0
for file in final.def final.v; do
  line=$(grep -v '^#' "$list" | grep -E "^[0-9a-f]{64}  ${grade_dir}vaslui/$file\$" || true)
  if [ -z "$line" ]; then
    echo "FAIL top match: $list holds no digest of ${grade_dir}vaslui/$file"
    status=1
    continue
  fi
  if [ ! -s "$codes/$file" ]; then
    echo "FAIL top match: no $codes/$file"
    status=1
    continue
  fi
  digest=$(sha256sum "$codes/$file" | cut -d' ' -f1)
  if [ "$digest" = "${line%% *}" ]; then
    echo "PASS top match: $codes/$file equals release 1.2's ${grade_dir}vaslui/$file"
  else
    echo "FAIL top match: $codes/$file differs from release 1.2's ${grade_dir}vaslui/$file"
    status=1
  fi
done
exit $status
