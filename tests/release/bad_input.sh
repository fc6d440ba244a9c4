#!/usr/bin/env bash
# the release match and the ECO top's match, each on a digest list with one
# digest changed, must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

work=build/${grade_dir}release_bad
mkdir -p "$work"
line=$(grep -v '^#' runs/release_1_2.sha256 | if [ "$grade" = standard ]; then grep -Ev '^[0-9a-f]{64}  [a-z]+/[a-z_]+/'; else grep -E "^[0-9a-f]{64}  ${grade}/"; fi | head -1)
digest=${line%% *}
if [ "${digest:0:1}" = 0 ]; then
  flipped=1${digest:1}
else
  flipped=0${digest:1}
fi
sed "s/^$digest/$flipped/" runs/release_1_2.sha256 > "$work/changed.sha256"
if cmp -s runs/release_1_2.sha256 "$work/changed.sha256"; then
  echo "FAIL release match bad input: the digest was not changed"
  exit 1
fi
if RELEASE_DIGESTS="$work/changed.sha256" tests/release/base_match.sh > "$work/match.log" 2>&1; then
  echo "FAIL release match bad input: a changed digest of ${line#*  } passed"
  exit 1
fi
echo "PASS release match bad input: $(grep -m1 '^FAIL' "$work/match.log")"

# the ECO top's match on a list whose digest of the released top's DEF is changed
line=$(grep -E "^[0-9a-f]{64}  ${grade_dir}vaslui/final\.def\$" runs/release_1_2.sha256)
digest=${line%% *}
if [ "${digest:0:1}" = 0 ]; then
  flipped=1${digest:1}
else
  flipped=0${digest:1}
fi
sed "s/^$digest/$flipped/" runs/release_1_2.sha256 > "$work/top_changed.sha256"
if RELEASE_DIGESTS="$work/top_changed.sha256" tests/release/top_match.sh > "$work/top_match.log" 2>&1; then
  echo "FAIL top match bad input: a changed digest of ${grade_dir}vaslui/final.def passed"
  exit 1
fi
echo "PASS top match bad input: $(grep -m1 '^FAIL' "$work/top_match.log")"
