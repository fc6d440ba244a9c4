#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
source scripts/grade.sh || exit 1

layout_tool=${PNR_TOOL:-$(sed -n 's/^PNR_TOOL *:= *//p' tools/tools.mk)}
level=${MODEL_LEVEL:-vaslui}
handoff=${MODEL_HANDOFF:-build/$grade_dir$level/handoff}
work=${MODEL_BUILD:-build/${grade_dir}model_check/$level}
margin=${MODEL_MARGIN_PS:-5}
export THREADS=${THREADS:-4}
export CORNER=SS SDC_MODE=func LEVEL=$level
export VT_LIST="${VT_LIST:-RVT LVT}" DONT_USE="${DONT_USE:-*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}"
if [ "$level" = vaslui ]; then
  slice_views=${MODEL_SLICE_VIEWS:-build/${grade_dir}vaslui_slice/views}
  export MACROS="" BLOCK_VIEWS="$slice_views/vaslui_slice.lef $slice_views/vaslui_slice_ss.lib"
  source_sdc=constraints/vaslui.sdc
else
  export MACROS="fakeram_256x64 fakeregfile_128x64" BLOCK_VIEWS=""
  source_sdc=constraints/vaslui_slice.sdc
fi
if [ -z "$layout_tool" ]; then
  echo "FAIL model check: no layout tool in PNR_TOOL or tools/tools.mk"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# the constraints the model was written from. They source grades.tcl from
# their own folder, so the copy takes one beside it.
grep -v '^\s*set_driving_cell' "$source_sdc" > "$work/model.sdc" || exit 1
cp constraints/grades.tcl "$work/grades.tcl" || exit 1
export MODEL_OUT=$work MODEL_SDC=$work/model.sdc
export MODEL_NETLIST=$handoff/$level.v MODEL_SPEF=$handoff/${level}_ss.spef MODEL_LIBERTY=${MODEL_LIBERTY:-$handoff/${level}_func_ss.lib}
export MODEL_INPUTS="$MODEL_NETLIST $MODEL_SPEF $MODEL_LIBERTY"

session() {
  MODEL_PART=$1 timeout 1800 "$layout_tool" -exit tests/handoff/model_check.tcl > "$work/$1.log" 2>&1 && return 0
  echo "FAIL model check: $1 session: $(grep -m1 -E 'FLOW-CHECK FAILED|Error|ERROR' "$work/$1.log" || tail -1 "$work/$1.log")"
  return 1
}

session netlist || exit 1
python3 tests/handoff/model_ports.py wrapper "$MODEL_NETLIST" "$level" "$work/wrapper.v" || exit 1
python3 tests/handoff/model_ports.py constraints "$work/ports.sdc" "$work/references.txt" "$work/model_ports.sdc" || exit 1
session model || exit 1
echo "reference pins (clock arrival early, late in ps):"
sed 's/^/  /' "$work/references.txt"
python3 tests/handoff/model_ports.py compare "$work/netlist_slacks.txt" "$work/model_slacks.txt" --margin "$margin" --clocks "$work/ports.sdc" | tee "$work/summary.txt"
