#!/usr/bin/env bash
# run.sh [--bad | --search]: BIST started with an odd count in every out_pack
# FIFO, and BIST flushing an odd count in every one.
# --bad holds out_pack's flush low, or starts the second run where the flush
# meets even counts, and passes only when every one of those runs fails.
# --search prints the flush counts for each start delay of the second run.
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"

mode=good
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  --search) mode=search ;;
  *)
    echo "FAIL bist odd: unknown option $1"
    exit 1
    ;;
esac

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

# start delay of the odd-at-flush run, in cycles after the first odd counts
delay_file=tests/cases/bist_mid.start_delay
delay=$(tr -d ' \n' 2>/dev/null < "$delay_file")
if ! [[ $delay =~ ^[0-9]+$ ]]; then
  echo "FAIL bist odd: no start delay in $delay_file"
  exit 1
fi

# run NAME PLUSARGS...: sets log, status, seconds, started, passed, flush_odd
run() {
  local name=$1
  shift
  log=$work/$name.log
  rm -f "$log"
  local begin=$SECONDS
  status=0
  THREADS=${THREADS:-4} timeout 600 "$netsim" "$log" vaslui_bist_odd_tb "$list" \
    +test=bist_mid "+seed=${SEED:-1}" "$@" || status=$?
  seconds=$((SECONDS - begin))

  started=0
  grep -q '^BIST start at cycle' "$log" && started=1
  passed=0
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E '^(BENCH FAIL|ERROR|FATAL|error)' "$log"; then
    passed=1
  fi
  flush_odd=0
  if grep '^flush .*FIFO counts' "$log" | awk '{ for (i = NF - 7; i <= NF; i++) if ($i % 2 == 0) even++ } END { exit NR != 1 || even > 0 }'; then
    flush_odd=1
  fi
}

show() {
  grep -E '^(BIST|flush|out_pack|beats|BENCH)' "$log" | head -12 | sed 's/^/  /'
}

if [ $mode = search ]; then
  for ((n = 0; n <= 64; n++)); do
    run "search_$n" +odd_at_flush "+start_delay=$n"
    if [ $started -eq 0 ]; then
      echo "delay $n: no start before the case's BIST event"
      break
    fi
    echo "delay $n: $(grep -m1 '^flush' "$log"), bench $([ $passed -eq 1 ] && echo passed || echo failed)"
  done
  echo "start delay in $delay_file: $delay"
  exit 0
fi

if [ $mode = good ]; then
  failed=0

  run odd_start
  show
  if [ $passed -eq 1 ] && [ $started -eq 1 ]; then
    echo "PASS bist odd, odd counts at the start ($seconds s)"
  else
    grep -E '^(ERROR|FATAL|error)' "$log" | head -5 | sed 's/^/  /'
    echo "FAIL bist odd, odd counts at the start (exit $status, $seconds s, $log)"
    failed=1
  fi

  run odd_flush +odd_at_flush "+start_delay=$delay"
  show
  if [ $passed -eq 1 ] && [ $started -eq 1 ] && [ $flush_odd -eq 1 ]; then
    echo "PASS bist odd, odd counts at the flush, start delay $delay ($seconds s)"
  else
    grep -E '^(ERROR|FATAL|error)' "$log" | head -5 | sed 's/^/  /'
    echo "FAIL bist odd, odd counts at the flush, start delay $delay (exit $status, $seconds s, $log)"
    failed=1
  fi
  exit $failed
fi

# each faulty run must reach the start and then fail in the bench; exit 1 is
# a design assertion, any other exit a run that did not finish
failed=0
bad() {
  local what=$1
  local failure=${2:-BENCH FAIL}
  show
  if [ $started -eq 1 ] && [ $status -le 1 ] && grep -q "^$failure" "$log"; then
    echo "PASS bist odd, bad input: $what fails ($seconds s)"
  else
    echo "FAIL bist odd, bad input: $what did not fail in the bench (exit $status, $seconds s, $log)"
    failed=1
  fi
}

run bad_start +skip_pack_flush
bad "the odd-at-start run without the out_pack flush"

run bad_flush +odd_at_flush "+start_delay=$delay" +skip_pack_flush
bad "the odd-at-flush run without the out_pack flush"

run bad_even +odd_at_flush +start_delay=0
bad "the odd-at-flush run started where the flush meets even counts" "BENCH FAIL FIFO counts at the flush"
exit $failed
