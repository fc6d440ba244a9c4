#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/handoff
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

work=${MODEL_BAD_BUILD:-build/${grade_dir}model_check_bad}
handoff=build/${grade_dir}vaslui/handoff
rm -rf "$work"
mkdir -p "$work"
status=0
source "$root/tests/expect.sh" || exit 1

expect pass sound "^model check: [0-9]+ passed, 0 failed$" \
  env MODEL_BUILD="$work/sound" "$here/model_check.sh"

# the setup arc of the port with the least setup slack, a fifth longer
port=$(awk 'NR > 1 && $1 == "setup" { print $2; exit }' "$work/sound.out")
pin=${port:-in_valid}
python3 tests/handoff/liberty_arcs.py scale "$handoff/vaslui_func_ss.lib" "$work/scaled.lib" "$pin" setup_rising 1.2 || exit 1
expect fail scaled_arc "^FAIL setup slack of " \
  env MODEL_BUILD="$work/scaled" MODEL_LIBERTY="$work/scaled.lib" "$here/model_check.sh"

# a hand-off without its slow-corner parasitics
mkdir -p "$work/missing"
for file in vaslui.v vaslui_func_ss.lib; do
  ln -s "$root/$handoff/$file" "$work/missing/$file"
done
expect fail missing_spef "^FAIL model check: netlist session: FLOW-CHECK FAILED: no input .*vaslui_ss.spef$" \
  env MODEL_BUILD="$work/missing_run" MODEL_HANDOFF="$work/missing" "$here/model_check.sh"

exit $status
