#!/usr/bin/env bash
# the grade's released levels, rebuilt from this checkout, against the
# digests of release 1.2's layouts
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

list=${RELEASE_DIGESTS:-runs/release_1_2.sha256}
build=${RELEASE_BUILD:-build}
if [ ! -s "$list" ]; then
  echo "FAIL release match: no digest list $list"
  exit 1
fi

# the grade's own lines: the fast grade's paths begin with fast/
if [ "$grade" = standard ]; then
  lines=$(grep -v '^#' "$list" | grep -Ev '^[0-9a-f]{64}  [a-z]+/[a-z_]+/' || true)
else
  lines=$(grep -v '^#' "$list" | grep -E "^[0-9a-f]{64}  ${grade}/" || true)
fi
count=$(printf '%s\n' "$lines" | grep -c . || true)
if [ "$count" -eq 0 ]; then
  echo "FAIL release match: $list holds no file of grade $grade"
  exit 1
fi

if (cd "$build" && printf '%s\n' "$lines" | sha256sum --check --strict); then
  echo "PASS release match: $count files of grade $grade equal release 1.2's"
else
  echo "FAIL release match: a file of grade $grade differs from release 1.2's, or is missing"
  exit 1
fi
