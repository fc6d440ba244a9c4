#!/usr/bin/env bash
# probe10.sh [--slow-port]: runs mutant 10 with its probe over the nine bench
# runs and the narrow case with 24 seeds of random gaps, and fails if column 1
# ever holds a stripe 3 beat without east behind a held column 2 (exit 1), or
# if a run fails or prints no probe line (exit 2). --slow-port is the faulty
# router of the check's own test.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 2

if [ -z "${NETSIM:-}" ]; then
  echo "FAIL NETSIM is not set (it names the simulator wrapper in tools/)"
  exit 2
fi
cells=$(ls "${FLOW_HOME:-}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
if [ -z "$cells" ]; then
  echo "FAIL no cell models under FLOW_HOME"
  exit 2
fi
work=${PROBE_DIR:-build/${grade_dir}mutants/probe10}${1:+_slow}
rm -rf "$work"
mkdir -p "$work"
python3 tests/mutants/mutate.py 10 "$work/m10" --probe ${1:-} || exit 2
{
  cat "$work/m10/files.txt"
  python3 -c "import json; print('\n'.join(json.load(open('designs/vaslui$grade_suffix.json'))['bench']['files']))"
  for model in tb/models/*.v $cells; do echo "-v $model"; done
} > "$work/sim.f"

# runs
python3 -c "import json; print('\n'.join(json.load(open('designs/vaslui$grade_suffix.json'))['bench']['plusargs']))" > "$work/runs.txt"
for seed in $(seq 1 24); do echo "+test=stalls +case=narrow +seed=$seed"; done >> "$work/runs.txt"
run_one() {
  local name
  name=$(echo "$1" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  THREADS=1 "$NETSIM" "$work/$name.log" vaslui_tb "$work/sim.f" $1 "+period_ns=$grade_period_ns"
}
export -f run_one
export work NETSIM grade_period_ns
xargs -P 4 -d '\n' -I{} bash -c 'run_one "{}"' < "$work/runs.txt"

# results
status=0
beats=0
behind=0
hold=0
while read -r args; do
  log=$work/$(echo "$args" | tr -d '+' | tr ' =' '_-').log
  line=$(grep -s -m1 '^M10 PROBE' "$log")
  if ! grep -qs '^BENCH PASS' "$log" || [ -z "$line" ]; then
    echo "FAIL $args did not pass or printed no probe line ($log)"
    status=2
    continue
  fi
  read -r run_beats run_behind run_hold <<< "$(echo "$line" | sed 's/M10 PROBE beats \([0-9]*\) behind \([0-9]*\) hold \([0-9]*\)/\1 \2 \3/')"
  beats=$((beats + run_beats))
  behind=$((behind + run_behind))
  [ "$run_hold" -gt "$hold" ] && hold=$run_hold
  if [ "$run_behind" -gt 0 ]; then
    echo "FAIL $args: $run_behind cycles with a stripe 3 beat behind a held column 2"
    [ $status -eq 0 ] && status=1
  fi
done < "$work/runs.txt"
echo "mutant 10 probe over $(wc -l < "$work/runs.txt") runs: $beats cycles with a stripe 3 beat without east in column 1, $behind of them behind a held column 2, longest hold of column 2 $hold cycles"
if [ "$beats" -eq 0 ]; then
  echo "FAIL no run put a stripe 3 beat without east into column 1, so the probe saw nothing"
  status=2
fi
exit $status
