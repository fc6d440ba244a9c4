#!/usr/bin/env bash
# the ECO stage on faulty change files and start databases, and on a layout
# whose spares the level's own change file has used; each must stop with its
# message, and one sound functional change must pass
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
source scripts/grade.sh || exit 1

pnr=${PNR_TOOL:?PNR_TOOL is not set}
level=vaslui_slice
build=build/$grade_dir$level
change_file=eco/$grade_dir$level.eco
work=${ECO_BAD_BUILD:-build/${grade_dir}eco_bad}
for file in "$build/base.odb" "$build/final.odb" "$change_file"; do
  if [ ! -s "$file" ]; then
    echo "FAIL eco bad inputs: no $file (make slice-eco first)"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

env_common=(LEVEL=$level VT_LIST="${VT_LIST:-RVT LVT}" THREADS=4 MACROS="fakeram_256x64 fakeregfile_128x64" BLOCK_VIEWS=""
  SDC=constraints/$level.sdc SDC_MODE=func DONT_USE="${DONT_USE:-*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}")
release=ECO_START=$build/final.odb

# $1 name, $2 layout linked in as the base or - for none, $3 change file,
# $4 expected message, then any further VAR=VALUE for the stage
status=0
run() {
  local name=$1 start=$2 change=$3 expected=$4
  shift 4
  local dir=$work/$name
  mkdir -p "$dir"
  if [ "$start" != - ]; then
    ln -sf "$root/$start" "$dir/base.odb"
  fi
  # a final database put there beforehand must stay as it was
  local before=""
  if [ -e "$dir/final.odb" ]; then
    before=$(cksum < "$dir/final.odb")
  fi
  env "${env_common[@]}" BUILD_DIR="$dir" ECO_FILE="$change" "$@" "$pnr" -exit flow/eco.tcl > "$dir/eco.log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL eco bad input $name: the stage passed"
    status=1
  elif ! grep -q -F -- "$expected" "$dir/eco.log"; then
    echo "FAIL eco bad input $name: the stage stopped, but not with '$expected'"
    grep -v '^read ' "$dir/eco.log" | tail -5
    status=1
  elif [ -e "$dir/final.odb" ] && [ "$(cksum < "$dir/final.odb")" != "$before" ]; then
    echo "FAIL eco bad input $name: the stage wrote a final database"
    status=1
  else
    echo "PASS eco bad input $name: $(grep -m1 -F -- "$expected" "$dir/eco.log" | sed 's/^FLOW-CHECK FAILED: //')"
  fi
}

run no_cell "$build/base.odb" tests/cases/eco_no_cell.eco "names no cell"
run reused_spare "$build/base.odb" tests/cases/eco_reused_spare.eco "is already used"
run new_cells "$build/base.odb" tests/cases/eco_new_cells.eco "takes a metal-only change"
run unknown_cell "$build/base.odb" tests/cases/eco_unknown_cell.eco "no instance spare_99_08"
run applied_twice "$build/final.odb" "$change_file" "is already used"

# start database
run no_start - tests/cases/eco_functional_good.eco "no start database $work/no_start/missing.odb" \
  ECO_START="$work/no_start/missing.odb"
mkdir -p "$work/start_is_output"
echo "not a database" > "$work/start_is_output/final.odb"
run start_is_output - tests/cases/eco_functional_good.eco "is the database that this stage writes" \
  ECO_START="$work/start_is_output/final.odb"
run start_at_top - tests/cases/eco_functional_good.eco "ECO_START is taken at the slice level only" \
  "$release" LEVEL=vaslui

# functional commands, from the released layout as a functional change starts
run gate_usage - tests/cases/eco_gate_usage.eco "gate takes SPARE KIND OUTNET PIN=NET" "$release"
run move_usage - tests/cases/eco_move_usage.eco "move takes INST/PIN NET" "$release"
run spare_twice - tests/cases/eco_spare_twice.eco "spare spare_00_02 is already used" "$release"
run spare_used - tests/cases/eco_spare_used.eco "spare spare_24_08 is already used" "$release"
run not_spare - tests/cases/eco_not_spare.eco "spare_00_tie0 is not a spare" "$release"
run wrong_kind - tests/cases/eco_wrong_kind.eco "spare_00_03 is a NOR2x1_ASAP7_75t_R, not a NAND2" "$release"
run unknown_pin - tests/cases/eco_unknown_pin.eco "NAND2x1_ASAP7_75t_R has no input pin C" "$release"
run pin_twice - tests/cases/eco_pin_twice.eco "pin A of spare_00_02 is given twice" "$release"
run missing_pin - tests/cases/eco_missing_pin.eco "input B2 of spare_00_06 is not given" "$release"
run unknown_net - tests/cases/eco_unknown_net.eco "no net eco_clamp" "$release"
run supply_net - tests/cases/eco_supply_net.eco "net VDD is a supply or dont-touch net" "$release"
run other_tie - tests/cases/eco_other_tie.eco "net spare_05_low1 is a supply or dont-touch net" "$release"
run driven_net - tests/cases/eco_driven_net.eco "net _0043_ already has a driver" "$release"
run gate_loop - tests/cases/eco_gate_loop.eco "spare_00_02/A is on its own output eco_clamp" "$release"
run move_output - tests/cases/eco_move_output.eco 'u_mac_tree.out_pix[0]$_DFFE_PP_/QN is not an input pin' "$release"
run move_unknown_cell - tests/cases/eco_move_unknown_cell.eco 'no instance u_mac_tree.out_pix[10]$_DFFE_PP_' "$release"
run move_unknown_pin - tests/cases/eco_move_unknown_pin.eco "has no pin SJ" "$release"
run move_same_net - tests/cases/eco_move_same_net.eco 'u_mac_tree.out_pix[9]$_DFFE_PP_/SI is on _0041_ already' "$release"
run undriven_net - tests/cases/eco_undriven_net.eco "net eco_clamp has loads and no driver" "$release"

# a sound functional change from the released layout: two spare gates and
# one move, seven pins in the change record and a clean route
sound=$work/functional_good
mkdir -p "$sound"
env "${env_common[@]}" BUILD_DIR="$sound" ECO_FILE=tests/cases/eco_functional_good.eco "$release" \
  "$pnr" -exit flow/eco.tcl > "$sound/eco.log" 2>&1
code=$?
rows=$(tail -n +2 "$sound/reports/eco_changes.tsv" 2>/dev/null | grep -c .)
if [ $code -ne 0 ]; then
  echo "FAIL eco functional change: the stage stopped (exit $code)"
  grep -v '^read ' "$sound/eco.log" | tail -5
  status=1
elif ! grep -q -x 'router violations: 0' "$sound/eco.log" || [ ! -s "$sound/final.odb" ] || [ "$rows" != 7 ]; then
  echo "FAIL eco functional change: the stage passed, but the route, the final database or the change record ($rows pins) is wrong"
  status=1
else
  echo "PASS eco functional change: $(grep -m1 '^change file:' "$sound/eco.log" | sed 's/^change file: //'), $rows pins changed, router violations 0"
fi
exit $status
