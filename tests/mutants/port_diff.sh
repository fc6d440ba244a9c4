#!/usr/bin/env bash
# port_diff.sh MUTANT: runs every top bench run on the RTL and on a copy with
# the mutant, with a trace of the ports the bench sees, and compares the traces.
# Exit 0: all equal and every run passed. 1: a trace differs. 2: a run failed
# or could not run.
set -uo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 2

mutant=${1:?usage: port_diff.sh MUTANT}
if [ -z "${NETSIM:-}" ]; then
  echo "FAIL NETSIM is not set (it names the simulator wrapper in tools/)"
  exit 2
fi
work=${PORT_DIFF_DIR:-build/${grade_dir}mutants/ports}/m$mutant
rm -rf "$work"
mkdir -p "$work/rtl" "$work/m$mutant"

# file lists
cells=$(ls "${FLOW_HOME:-}"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v 2>/dev/null)
if [ -z "$cells" ]; then
  echo "FAIL no cell models under FLOW_HOME"
  exit 2
fi
python3 tests/mutants/mutate.py "$mutant" "$work/m$mutant" || exit 2
design=designs/vaslui$grade_suffix.json
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$work/rtl/files.txt"
bench=$(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['files']))" "$design")
for variant in rtl m$mutant; do
  {
    cat "$work/$variant/files.txt"
    echo "$bench"
    echo tests/mutants/port_trace.sv
    for model in tb/models/*.v $cells; do echo "-v $model"; done
  } > "$work/$variant/sim.f"
done

# runs, four at a time on one thread each
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design" > "$work/runs.txt"
run_one() {
  local variant=$1
  local args=$2
  local name
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  THREADS=1 "$NETSIM" "$work/$variant/$name.log" vaslui_tb "$work/$variant/sim.f" \
    $args "+period_ns=$grade_period_ns" "+port_trace=$work/$variant/$name.trace"
  grep -qs '^BENCH PASS' "$work/$variant/$name.log" && echo ok > "$work/$variant/$name.status"
}
export -f run_one
export work NETSIM grade_period_ns
while read -r args; do
  for variant in rtl m$mutant; do printf '%s\t%s\n' "$variant" "$args"; done
done < "$work/runs.txt" | xargs -P 4 -d '\n' -I{} bash -c 'IFS=$'"'"'\t'"'"' read -r v a <<< "{}"; run_one "$v" "$a"'

# compare
status=0
while read -r args; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  for variant in rtl m$mutant; do
    if [ ! -f "$work/$variant/$name.status" ] || [ ! -s "$work/$variant/$name.trace" ]; then
      echo "FAIL $args did not pass on $variant (log $work/$variant/$name.log)"
      status=2
    fi
  done
  [ $status -eq 2 ] && continue
  first=$(cmp "$work/rtl/$name.trace" "$work/m$mutant/$name.trace" 2>/dev/null | head -1)
  if [ -z "$first" ]; then
    echo "same $args: $(wc -l < "$work/rtl/$name.trace") port changes"
  else
    echo "DIFFERS $args"
    diff "$work/rtl/$name.trace" "$work/m$mutant/$name.trace" | head -4 | sed 's/^/  /'
    [ $status -eq 0 ] && status=1
  fi
done < "$work/runs.txt"
echo "mutant $mutant: $([ $status -eq 0 ] && echo 'ports equal on every run' || echo "exit $status")"
exit $status
