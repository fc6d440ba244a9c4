#!/usr/bin/env bash
# the ECO record on faulty inputs: a base without the shift timing at FF,
# and a change file that buffers nothing; each must stop the generator
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
export PYTHONDONTWRITEBYTECODE=1

base=${ECO_BASE_DIR:-build/signoff_base}
final=${ECO_FINAL_DIR:-build/signoff}
work=build/eco_record_bad
rm -rf "$work"
mkdir -p "$work"
status=0

source "$root/tests/expect.sh" || exit 1

expect pass sound "^wrote " python3 scripts/eco_record.py --run check --commit HEAD --base "$base" --final "$final" \
  --out "$work/sound.rst"

# the slice's base without sta.tsv of shift at FF
mkdir -p "$work/no_shift/vaslui_slice/timing/shift/FF" "$work/no_shift/vaslui_slice/timing/shift/SS" \
  "$work/no_shift/vaslui_slice/timing/shift/TT"
for mode in func bist; do
  ln -s "$(realpath "$base/vaslui_slice/timing/$mode")" "$work/no_shift/vaslui_slice/timing/$mode"
done
for corner in SS TT; do
  ln -s "$(realpath "$base/vaslui_slice/timing/shift/$corner/sta.tsv")" "$work/no_shift/vaslui_slice/timing/shift/$corner/"
done
ln -s "$(realpath "$base/vaslui")" "$work/no_shift/vaslui"
expect fail no_shift "missing or empty file .*timing/shift/FF/sta.tsv" \
  python3 scripts/eco_record.py --run check --commit HEAD --base "$work/no_shift" --final "$final" --out "$work/no_shift.rst"

# a change file whose buffer lines are commented out, run from a copy of the tree
mkdir -p "$work/tree/eco"
sed 's/^buffer/# buffer/' eco/vaslui_slice.eco > "$work/tree/eco/vaslui_slice.eco"
cp eco/vaslui.eco "$work/tree/eco/"
expect fail no_buffer "buffers no endpoint" \
  bash -c "cd $work/tree && python3 $root/scripts/eco_record.py --run check --commit HEAD --base $root/$base --final $root/$final --out out.rst"

exit $status
