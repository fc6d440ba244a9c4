#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

slice_odb=${METRICS_SLICE:-build/${grade_dir}vaslui_slice/final.odb}
top_odb=${METRICS_TOP:-build/${grade_dir}vaslui/final.odb}
work=${WORK:-build/${grade_dir}metrics/bad}
router=${PNR_TOOL:-$(sed -n 's/^PNR_TOOL *:= *//p' tools/tools.mk)}
mkdir -p "$work"
status=0

# expect RESULT NAME PATTERNS ENV...
# runs the check with the settings given and passes when it exits as
# expected (pass: 0, fail: not 0, pass-or-fail: either) and prints every
# pattern, separated by ';'
expect() {
  local result=$1
  local name=$2
  local patterns=$3
  shift 3
  local out=$work/$name.out
  local code=0
  env METRICS_OUT="$work/$name" "$@" tests/metrics/run.sh > "$out" 2>&1 || code=$?
  local missing=""
  local pattern
  IFS=';' read -ra list <<< "$patterns"
  for pattern in "${list[@]}"; do
    grep -q -E -- "$pattern" "$out" || missing="$missing '$pattern'"
  done
  local exited=fail
  [ $code -eq 0 ] && exited=pass
  if [ -z "$missing" ] && { [ "$result" = "$exited" ] || [ "$result" = pass-or-fail ]; }; then
    echo "PASS $name: exit $code, expected to $result"
    for pattern in "${list[@]}"; do
      grep -E -- "$pattern" "$out" | head -1 | sed 's/^/  /'
    done
  else
    echo "FAIL $name: exit $code, expected to $result${missing:+, missing$missing}"
    tail -10 "$out" | sed 's/^/  /'
    status=1
  fi
}

# the sound layouts, whose channels must pass; the run as a whole may miss
# another limit
expect pass-or-fail sound "^PASS channels vaslui: 8 slices in 2 rows;^PASS edges vaslui" \
  METRICS_SLICE="$slice_odb" METRICS_TOP="$top_odb"

# the second slice from the west in the upper row moved 5 um west, so the
# channel east of it opens to about 15 um
cat > "$work/move_slice.tcl" <<'TCL'
read_db $::env(MOVE_IN)
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
set upper [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst $slices {expr {[[$inst getBBox] yMin] == $upper ? $inst : [continue]}}]]
set moved [lindex $row 1]
lassign [$moved getLocation] x y
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 5 * [$block getDbUnitsPerMicron]}] $y
$moved setPlacementStatus $status
puts "moved [$moved getName] from $x $y by -5 um in x"
write_db $::env(MOVE_OUT)
TCL
MOVE_IN=$top_odb MOVE_OUT=$work/vaslui_moved.odb \
  "$router" -exit "$work/move_slice.tcl" > "$work/move_slice.log" 2>&1 \
  || { tail -5 "$work/move_slice.log"; echo "FAIL could not write the moved copy"; exit 1; }
grep '^moved ' "$work/move_slice.log"
expect fail slice_moved "^FAIL channels vaslui: ;^FAIL level metrics" \
  METRICS_SLICE="$slice_odb" METRICS_TOP="$work/vaslui_moved.odb"

# a missing slice database, and one cut short
expect fail slice_missing "^FAIL read vaslui_slice: no database;^FAIL read vaslui: .*gives no cell counts" \
  METRICS_SLICE="$work/none.odb" METRICS_TOP="$top_odb"
head -c 4000000 "$slice_odb" > "$work/vaslui_slice_cut.odb"
expect fail slice_cut "^FAIL read vaslui_slice:;^FAIL level metrics" \
  METRICS_SLICE="$work/vaslui_slice_cut.odb" METRICS_TOP="$top_odb"

rm -f "$work/vaslui_moved.odb" "$work/vaslui_slice_cut.odb"
if [ $status -eq 0 ]; then
  echo "PASS metrics bad inputs"
else
  echo "FAIL metrics bad inputs"
fi
exit $status
