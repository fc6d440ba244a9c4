#!/usr/bin/env bash
# the ECO stage on faulty change files, and on a layout whose spares the
# level's own change file has used; each must stop with its message
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
source scripts/grade.sh || exit 1

pnr=${PNR_TOOL:?PNR_TOOL is not set}
level=vaslui_slice
build=build/$grade_dir$level
change_file=eco/$grade_dir$level.eco
work=build/${grade_dir}eco_bad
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

# $1 name, $2 layout to start from, $3 change file, $4 expected message
status=0
run() {
  local name=$1 start=$2 change=$3 expected=$4
  local dir=$work/$name
  mkdir -p "$dir"
  ln -sf "$root/$start" "$dir/base.odb"
  env "${env_common[@]}" BUILD_DIR="$dir" ECO_FILE="$change" "$pnr" -exit flow/eco.tcl > "$dir/eco.log" 2>&1
  local code=$?
  if [ $code -eq 0 ]; then
    echo "FAIL eco bad input $name: the stage passed"
    status=1
  elif ! grep -q -- "$expected" "$dir/eco.log"; then
    echo "FAIL eco bad input $name: the stage stopped, but not with '$expected'"
    grep -v '^read ' "$dir/eco.log" | tail -5
    status=1
  elif [ -e "$dir/final.odb" ]; then
    echo "FAIL eco bad input $name: the stage wrote a final database"
    status=1
  else
    echo "PASS eco bad input $name: $(grep -m1 -o -- "$expected.*" "$dir/eco.log")"
  fi
}

run no_cell "$build/base.odb" tests/cases/eco_no_cell.eco "names no cell"
run reused_spare "$build/base.odb" tests/cases/eco_reused_spare.eco "is already used"
run new_cells "$build/base.odb" tests/cases/eco_new_cells.eco "takes a metal-only change"
run unknown_cell "$build/base.odb" tests/cases/eco_unknown_cell.eco "no instance spare_99_08"
run applied_twice "$build/final.odb" "$change_file" "is already used"
exit $status
