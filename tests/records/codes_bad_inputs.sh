#!/usr/bin/env bash
# the reserved-codes ECO record on faulty inputs: a missing clamp report, an
# ECO log without the router's count, a change file that moves no pin and an
# ECO slice's report without its frozen check; each must stop the generator
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

codes=build/${grade_dir}codes/vaslui_slice
change=eco/codes/${grade_dir}vaslui_slice.eco
image=doc/images/${grade_dir}vaslui_slice_codes_spares.png
slice_before=build/signoff/vaslui_slice$grade_suffix
slice_after=build/signoff/vaslui_slice${grade_suffix}_codes
top_before=build/signoff/vaslui$grade_suffix
top_after=build/signoff/vaslui${grade_suffix}_codes
work=build/${grade_dir}codes_record_bad
rm -rf "$work"
mkdir -p "$work"
status=0

source "$root/tests/expect.sh" || exit 1

# record ARGUMENTS...: the generator with the sound inputs, less those given
record() {
  local -A inputs=([--change]=$change [--eco-log]=$codes/logs/eco.log [--clamp]=$codes/reports
    [--changes]=$codes/reports/eco_changes.tsv [--def-before]=build/${grade_dir}vaslui_slice/final.def
    [--def-after]=$codes/final.def
    [--slice-before]=$slice_before [--slice-after]=$slice_after [--top-before]=$top_before
    [--top-after]=$top_after [--image]=$image)
  while [ $# -gt 1 ]; do
    inputs[$1]=$2
    shift 2
  done
  local arguments=()
  local key
  for key in "${!inputs[@]}"; do
    arguments+=("$key" "${inputs[$key]}")
  done
  python3 scripts/codes_record.py --run check --commit HEAD --grade "$grade" --base-run check \
    --out "$work/$1.rst" "${arguments[@]}"
}

expect pass sound "^codes record: " record sound

# the clamp reports without the final one at FF
mkdir -p "$work/clamp"
cp "$codes"/reports/clamp_*.tsv "$work/clamp/" && rm "$work/clamp/clamp_final_ff.tsv"
expect fail no_clamp "no file .*clamp_final_ff.tsv" record --clamp "$work/clamp" no_clamp

# an ECO log without the router's violation count
grep -v '^router violations' "$codes/logs/eco.log" > "$work/eco.log"
expect fail no_violations "no change summary, router violations or spare groups" \
  record --eco-log "$work/eco.log" no_violations

# a change file whose moves are commented out
sed 's/^move/# move/' "$change" > "$work/no_move.eco"
expect fail no_move "no gate or no move" record --change "$work/no_move.eco" no_move

# the ECO slice's report without its frozen check
mkdir -p "$work/no_frozen"
python3 -c "import json, sys; data = json.load(open(sys.argv[1])); del data['checks']['frozen']; json.dump(data, open(sys.argv[2], 'w'))" \
  "$slice_after/report.json" "$work/no_frozen/report.json"
expect fail no_frozen "has no check frozen" record --slice-after "$work/no_frozen" no_frozen

exit $status
