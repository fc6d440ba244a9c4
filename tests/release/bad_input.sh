#!/usr/bin/env bash
# the release match on a digest list with one digest changed, and the ECO
# top's match against a changed top, must fail
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

work=build/${grade_dir}release_bad
mkdir -p "$work"
line=$(grep -v '^#' runs/release_1_2.sha256 | if [ "$grade" = standard ]; then grep -E '^[0-9a-f]{64}  vaslui_slice/'; else grep -E "^[0-9a-f]{64}  ${grade}/vaslui_slice/"; fi | head -1)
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

# the ECO top's match against a copy of the top whose DEF has one more line
mkdir -p "$work/top"
cp "build/${grade_dir}vaslui/final.v" "$work/top/final.v" 2>/dev/null
{ cat "build/${grade_dir}vaslui/final.def"; echo "# changed"; } > "$work/top/final.def" 2>/dev/null
if TOP_REFERENCE="$work/top" tests/release/top_match.sh > "$work/top_match.log" 2>&1; then
  echo "FAIL top match bad input: a changed ${grade_dir}vaslui/final.def passed"
  exit 1
fi
echo "PASS top match bad input: $(grep -m1 '^FAIL' "$work/top_match.log")"
