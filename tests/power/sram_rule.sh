#!/usr/bin/env bash
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/power
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

work=${WORK:-build/${grade_dir}power}
signoff_dir=${SIGNOFF_DIR:-build/signoff/vaslui_slice$grade_suffix}
report=${POWER_REPORT:-$signoff_dir/power/instances.tsv}
figures=${POWER_FIGURES:-$signoff_dir/report.json}
config=${SIGNOFF_CONFIG:-signoff/vaslui_slice$grade_suffix.toml}
design=designs/vaslui_slice$grade_suffix.json
netsim=${NETSIM:-tools/netsim.sh}
mkdir -p "$work"

# the workload run and its clock, as the power check takes them
plusargs=$(python3 "$here/sram_rule.py" plusargs "$config") || { echo "$plusargs"; exit 1; }
read -r top period_ns < <(python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(d['bench']['top'], d['clocks'][0]['period_ns'])" "$design") \
  || { echo "FAIL sram rule: cannot read $design"; exit 1; }

# file list: kit cells for the clock gates, macro models, RTL, bench and probe
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
{
  ls "$cells"/asap7sc7p5t_*.v
  echo "$cells/empty.v"
  ls tb/models/*.v
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" "$design"
  echo "$here/sram_probe.sv"
} > "$list" || { echo "FAIL sram rule: cannot write $list"; exit 1; }

# the run, and again with the power window's bounds, which the first run prints
run_workload() {
  local log=$1
  shift
  local status=0
  rm -f "$log"
  THREADS=${THREADS:-2} timeout 600 "$netsim" "$log" "$top" "$list" $plusargs "$@" "+period_ns=$period_ns" || status=$?
  if [ $status -ne 0 ]; then
    grep -E '^(BENCH|ERROR|FATAL|error)' "$log" 2>/dev/null | head -5
    echo "FAIL sram rule: simulation exit $status ($log)"
    exit 1
  fi
  if ! grep -q "^test .*, clock period $grade_period_ps ps$" "$log"; then
    echo "FAIL sram rule: the workload run did not run clk at the grade's $grade_period_ps ps ($log)"
    exit 1
  fi
}

log=$work/workload.log
run_workload "$log"
window=$(python3 "$here/sram_rule.py" window "$config" "$log") || { echo "$window"; exit 1; }
if [ "$window" != none ]; then
  log=$work/window.log
  run_workload "$log" $window
fi

python3 "$here/sram_rule.py" compare --log "$log" --report "$report" --figures "$figures" --config "$config" --design "$design" \
  --grade "$grade"
