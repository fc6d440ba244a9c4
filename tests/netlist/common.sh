# sourced by the netlist checks
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$root/tests/netlist
cd "$root"
export PYTHONDONTWRITEBYTECODE=1
source scripts/grade.sh || exit 1

for name in NETSIM FLOW_HOME NETLIST_SLICE NETLIST_TOP; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name is not set (NETSIM names the simulator wrapper in tools/)"
    exit 1
  fi
done
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
rtl_files=${RTL_FILES:-$(python3 -c "import json; print(' '.join(json.load(open('designs/vaslui$grade_suffix.json'))['files']))")}

kit_models() {
  ls "$cells"/asap7sc7p5t_*.v
  echo "$cells/empty.v"
}

# the kit models only its RVT cells, whose LVT and SLVT twins have the same
# function, so the simulation copy names the RVT ones
sim_copy() {
  if [ ! -s "$1" ]; then
    echo "FAIL no netlist $1"
    return 1
  fi
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

# simulate NAME TOP FILE... -- PLUSARG...
# passes when the simulator exits 0 and the bench printed PASS. A bench that
# drives clk takes the grade's period from +period_ns.
simulate() {
  local name=$1
  local top=$2
  shift 2
  local list=$work/$name.f
  : > "$list"
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    echo "$1" >> "$list"
    shift
  done
  [ $# -gt 0 ] && shift
  local start=$SECONDS
  local status=0
  "$NETSIM" "$work/$name.log" "$top" "$list" "+seed=$seed" "+period_ns=$grade_period_ns" "$@" || status=$?
  grep -E '^(PASS|FAIL|chain|IDCODE|BIST_STATUS|BIST took|bist_done|X |stuck)' "$work/$name.log" | sed 's/^/  /'
  if [ $status -eq 0 ] && grep -q '^PASS' "$work/$name.log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    return 0
  fi
  grep -E '^(ERROR|FATAL|error)' "$work/$name.log" | head -5 | sed 's/^/  /'
  echo "FAIL $name (exit $status, $((SECONDS - start)) s, $work/$name.log)"
  return 1
}

verdict() {
  if [ "$status" -eq 0 ]; then
    echo "PASS $1"
  else
    echo "FAIL $1"
  fi
  exit "$status"
}
