#!/usr/bin/env bash
# the grade's slice, rebuilt from this checkout, against the digests of
# release 1.2's layouts. The top's lines are those of release 1.2's top,
# which the present RTL no longer builds.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

list=${RELEASE_DIGESTS:-runs/release_1_2.sha256}
build=${RELEASE_BUILD:-build}
if [ ! -s "$list" ]; then
  echo "FAIL release match: no digest list $list"
  exit 1
fi

# the grade's own slice lines: the fast grade's paths begin with fast/
if [ "$grade" = standard ]; then
  lines=$(grep -v '^#' "$list" | grep -E '^[0-9a-f]{64}  vaslui_slice/' || true)
else
  lines=$(grep -v '^#' "$list" | grep -E "^[0-9a-f]{64}  ${grade}/vaslui_slice/" || true)
fi
count=$(printf '%s\n' "$lines" | grep -c . || true)
if [ "$count" -eq 0 ]; then
  echo "FAIL release match: $list holds no slice file of grade $grade"
  exit 1
fi

if (cd "$build" && printf '%s\n' "$lines" | sha256sum --check --strict); then
  echo "PASS release match: $count slice files of grade $grade equal release 1.2's"
else
  echo "FAIL release match: a slice file of grade $grade differs from release 1.2's, or is missing"
  exit 1
fi
