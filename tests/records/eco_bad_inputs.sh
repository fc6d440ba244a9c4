#!/usr/bin/env bash
# the ECO record on faulty inputs: a base without the shift timing at FF, a
# change file that buffers nothing and a base timed at another grade's
# period; each must stop the generator
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

base=${ECO_BASE_DIR:-build/signoff_base}
final=${ECO_FINAL_DIR:-build/signoff}
slice=vaslui_slice$grade_suffix
top=vaslui$grade_suffix
work=build/${grade_dir}eco_record_bad
rm -rf "$work"
mkdir -p "$work"
status=0

source "$root/tests/expect.sh" || exit 1

expect pass sound "^wrote " python3 scripts/eco_record.py --run check --commit HEAD --base "$base" --final "$final" \
  --out "$work/sound.rst"

# the slice's base without sta.tsv of shift at FF
mkdir -p "$work/no_shift/$slice/timing/shift/FF" "$work/no_shift/$slice/timing/shift/SS" \
  "$work/no_shift/$slice/timing/shift/TT"
ln -s "$(realpath "$base/$slice/report.json")" "$work/no_shift/$slice/report.json"
for mode in func bist; do
  ln -s "$(realpath "$base/$slice/timing/$mode")" "$work/no_shift/$slice/timing/$mode"
done
for corner in SS TT; do
  ln -s "$(realpath "$base/$slice/timing/shift/$corner/sta.tsv")" "$work/no_shift/$slice/timing/shift/$corner/"
done
ln -s "$(realpath "$base/$top")" "$work/no_shift/$top"
expect fail no_shift "missing or empty file .*timing/shift/FF/sta.tsv" \
  python3 scripts/eco_record.py --run check --commit HEAD --base "$work/no_shift" --final "$final" --out "$work/no_shift.rst"

# a change file whose buffer lines are commented out, run from a copy of the tree
changes=eco${grade_dir:+/${grade_dir%/}}
mkdir -p "$work/tree/$changes"
sed 's/^buffer/# buffer/' "$changes/vaslui_slice.eco" > "$work/tree/$changes/vaslui_slice.eco" || exit 1
cp "$changes/vaslui.eco" "$work/tree/$changes/" || exit 1
expect fail no_buffer "buffers no endpoint" \
  bash -c "cd $work/tree && python3 $root/scripts/eco_record.py --run check --commit HEAD --base $root/$base --final $root/$final --out out.rst"

# the slice's base as if timed at another period of clk
mkdir -p "$work/other_period/$slice"
for entry in "$base/$slice"/*; do
  [ "$(basename "$entry")" = report.json ] || ln -s "$(realpath "$entry")" "$work/other_period/$slice/"
done
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report['figures']['period_clk_ns'] += 0.1
json.dump(report, open(sys.argv[2], 'w'))
" "$base/$slice/report.json" "$work/other_period/$slice/report.json" || exit 1
ln -s "$(realpath "$base/$top")" "$work/other_period/$top"
expect fail other_period "report.json: clk at [0-9.]+ ns, not the grade's $grade_period_ps ps" \
  python3 scripts/eco_record.py --run check --commit HEAD --base "$work/other_period" --final "$final" \
  --out "$work/other_period.rst"

exit $status
