#!/usr/bin/env bash
# copies rtl, model, tests/cases and tb into OUT_DIR and applies the release
# 1.3 patch to the copy
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: scripts/codes_src.sh OUT_DIR}
patch_file=${CODES_PATCH:-eco/codes.patch}
if [ ! -s "$patch_file" ]; then
  echo "codes_src: no patch $patch_file"
  exit 1
fi

# copy
rm -rf "$out"
mkdir -p "$out/tests"
cp -r rtl model tb "$out/"
cp -r tests/cases "$out/tests/"
find "$out" -name __pycache__ -prune -exec rm -rf {} +

# every hunk must apply where it was written: a fuzzed or shifted hunk means
# that the tree has moved under the patch, and the cases in it may be stale
log="$out.patch.log"
status=0
patch -d "$out" -p1 --no-backup-if-mismatch -F0 --reject-file=- < "$patch_file" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ] || grep -qE 'Hunk|fuzz|offset|FAILED|malformed|garbage' "$log"; then
  cat "$log"
  echo "codes_src: $patch_file does not apply cleanly to the tree (patch exit $status)"
  exit 1
fi
files=$(grep -c '^patching file ' "$log" || true)
if [ "$files" -ne "$(grep -c '^+++ ' "$patch_file")" ]; then
  cat "$log"
  echo "codes_src: $patch_file patched $files files"
  exit 1
fi
echo "codes_src: $patch_file applied to $out, $files files"
