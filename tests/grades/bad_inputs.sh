#!/usr/bin/env bash
# the grades check on copies of the period's source and the design
# descriptions, sound and faulty; the project's own files are not touched
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
export PYTHONDONTWRITEBYTECODE=1

work=${GRADES_BAD_BUILD:-build/grades_bad}
rm -rf "$work"
mkdir -p "$work"
status=0
source "$root/tests/expect.sh" || exit 1

# copy NAME: the period's source and the descriptions in a folder of their own
copy() {
  mkdir -p "$work/$1/constraints" "$work/$1/designs"
  cp constraints/grades.tcl "$work/$1/constraints/" || exit 1
  cp designs/*.json "$work/$1/designs/" || exit 1
}
check() {
  python3 scripts/grades.py --check --root "$work/$1"
}

copy sound
expect pass sound "^current designs/vaslui_slice_fast.json: clk [0-9]+ ps$;^current designs/vaslui_fast.json: clk [0-9]+ ps$" \
  check sound

# the fast top's description with a period of its own
copy design_period
python3 - "$work/design_period/designs/vaslui_fast.json" <<'PY' || exit 1
import re
import sys
path = sys.argv[1]
text = open(path).read()
edited = re.sub(r'("port": "clk", "period_ns": )[0-9.]+', r"\g<1>0.8", text)
if edited == text:
    sys.exit(f"{path}: no period of clk")
open(path, "w").write(edited)
PY
expect fail design_period "^STALE designs/vaslui_fast.json: not as written;^current designs/vaslui_slice_fast.json" \
  check design_period

# another fast period in the source, the descriptions left as they were
copy source_period
sed -i -E 's/^(set grade_periods \{standard [0-9]+ fast )[0-9]+\}/\1800}/' "$work/source_period/constraints/grades.tcl"
grep -q '^set grade_periods {standard [0-9]* fast 800}$' "$work/source_period/constraints/grades.tcl" || exit 1
expect fail source_period "^STALE designs/vaslui_slice_fast.json: .*clk 800 ps;^STALE designs/vaslui_fast.json: .*clk 800 ps" \
  check source_period

# a missing description, and one that no grade makes
copy missing
rm "$work/missing/designs/vaslui_slice_fast.json"
cp "$work/missing/designs/vaslui_fast.json" "$work/missing/designs/vaslui_slow.json"
expect fail missing "^STALE designs/vaslui_slice_fast.json: not as written;^STALE designs/vaslui_slow.json: no grade" \
  check missing

if [ $status -eq 0 ]; then
  echo "PASS grades bad inputs"
else
  echo "FAIL grades bad inputs"
fi
exit $status
