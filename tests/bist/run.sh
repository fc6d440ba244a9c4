#!/usr/bin/env bash
# run.sh [--bad]: BIST started with an odd count in every out_pack FIFO.
# --bad holds out_pack's flush low, and passes only when the bench fails.
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

mode=good
if [ "${1:-}" = --bad ]; then
  mode=bad
elif [ $# -gt 0 ]; then
  echo "FAIL bist odd: unknown option $1"
  exit 1
fi

netsim=${NETSIM:-tools/netsim.sh}
work=${WORK:-build/bist_odd}
if [ -z "${FLOW_HOME:-}" ]; then
  echo "FAIL bist odd: FLOW_HOME is not set"
  exit 1
fi
mkdir -p "$work"

# kit cells for the clock gates, macro models, RTL and both benches
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
list=$work/files.f
{
  ls "$cells"/asap7sc7p5t_*.v
  echo "$cells/empty.v"
  ls tb/models/*.v
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" designs/vaslui.json
  echo tb/vaslui_bist_odd_tb.sv
} > "$list" || { echo "FAIL bist odd: cannot write $list"; exit 1; }

plusargs=(+test=bist_mid "+seed=${SEED:-1}")
[ $mode = bad ] && plusargs+=(+skip_pack_flush)
log=$work/$mode.log
rm -f "$log"
start=$SECONDS
status=0
THREADS=${THREADS:-4} timeout 600 "$netsim" "$log" vaslui_bist_odd_tb "$list" "${plusargs[@]}" || status=$?
seconds=$((SECONDS - start))
grep -E '^(BIST|flush|out_pack|beats|BENCH)' "$log" | head -12 | sed 's/^/  /'

started=0
grep -q '^BIST start at cycle' "$log" && started=1
passed=0
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E '^(BENCH FAIL|ERROR|FATAL|error)' "$log"; then
  passed=1
fi

if [ $mode = good ]; then
  if [ $passed -eq 1 ] && [ $started -eq 1 ]; then
    echo "PASS bist odd ($seconds s)"
    exit 0
  fi
  grep -E '^(ERROR|FATAL|error)' "$log" | head -5 | sed 's/^/  /'
  echo "FAIL bist odd (exit $status, $seconds s, $log)"
  exit 1
fi

# the faulty run must reach the start and then fail in the bench; exit 1 is
# a design assertion, any other exit a run that did not finish
if [ $started -eq 1 ] && [ $status -le 1 ] && grep -q '^BENCH FAIL' "$log"; then
  echo "PASS bist odd, bad input: the run without the out_pack flush fails ($seconds s)"
  exit 0
fi
echo "FAIL bist odd, bad input: the run without the out_pack flush did not fail in the bench (exit $status, $seconds s, $log)"
exit 1
