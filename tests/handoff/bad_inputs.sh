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

# the arc that sets the setup slack of the port with the least of it, a
# fifth longer: an input's setup arc, or an output's clock-to-output arc
port=$(awk 'NR > 1 && $1 == "setup" { print $2; exit }' "$work/sound.out")
pin=${port:-in_valid}
direction=$(python3 tests/handoff/liberty_arcs.py show "$handoff/vaslui_func_ss.lib" "$pin" | awk '{ print $2 }') || exit 1
case $direction in
  input) arc=(setup_rising) ;;
  output) arc=(rising_edge --related clk) ;;
  *) echo "FAIL pin $pin of $handoff/vaslui_func_ss.lib has direction '$direction'"; exit 1 ;;
esac
python3 tests/handoff/liberty_arcs.py scale "$handoff/vaslui_func_ss.lib" "$work/scaled.lib" "$pin" "${arc[0]}" 1.2 "${arc[@]:1}" || exit 1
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
