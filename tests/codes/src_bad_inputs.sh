#!/usr/bin/env bash
# scripts/codes_src.sh on faulty patches: each must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/codes/src_bad
rm -rf "$work"
mkdir -p "$work"
status=0

expect_failure() {
  local name=$1
  local patch_file=$2
  if CODES_PATCH="$patch_file" scripts/codes_src.sh "$work/$name" > "$work/$name.log" 2>&1; then
    echo "FAIL $name: the copy was made"
    status=1
  else
    echo "PASS $name: $(tail -n 1 "$work/$name.log")"
  fi
}

# no patch
expect_failure missing "$work/none.patch"

# a context line of quad_out's hunk that the tree does not hold, which only
# fuzz would get past
sed '0,/^   logic \[2:0\]\[9:0\] early;$/s//   logic [2:0][9:0] early_phases;/' eco/codes.patch > "$work/fuzzed.patch"
cmp -s eco/codes.patch "$work/fuzzed.patch" && { echo "FAIL fuzzed: no context line changed"; status=1; }
expect_failure fuzzed "$work/fuzzed.patch"

# quad_out's hunk written three lines lower than the tree holds it
python3 - eco/codes.patch "$work/shifted.patch" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("+++ b/rtl/slice/quad_out.sv")
head = re.compile(r"^@@ -(\d+),(\d+) \+(\d+),(\d+) @@", re.M)
match = head.search(text, start)
shifted = f"@@ -{int(match[1]) + 3},{match[2]} +{int(match[3]) + 3},{match[4]} @@"
open(sys.argv[2], "w").write(text[:match.start()] + shifted + text[match.end():])
EOF
expect_failure shifted "$work/shifted.patch"

# a hunk that no longer applies at all
sed 's/^-    in_path = {"tests\/cases\/", name, ".slice.in.hex"};/-    in_path = {"cases\/", name, ".slice.in.hex"};/' eco/codes.patch > "$work/rejected.patch"
expect_failure rejected "$work/rejected.patch"

# the good patch, for contrast
if scripts/codes_src.sh "$work/good" > "$work/good.log" 2>&1; then
  echo "PASS good: $(tail -n 1 "$work/good.log")"
else
  echo "FAIL good: $(tail -n 1 "$work/good.log")"
  status=1
fi
exit $status
