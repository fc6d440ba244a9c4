#!/usr/bin/env bash
# run.sh [--bad | --search]: BIST started with an odd count in every out_pack
# FIFO, BIST flushing an odd count in every one, and BIST that does both.
# --bad holds out_pack's flush low, or starts the second and third runs where
# the start or the flush meets even counts, and passes only when every one of
# those runs fails.
# --search prints the counts for each start delay of the second and third runs.
set -uo pipefail
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
source scripts/grade.sh || exit 1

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
work=${WORK:-build/${grade_dir}bist_odd}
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
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print('\n'.join(d['files'] + d['bench']['files']))" "designs/vaslui$grade_suffix.json"
  echo tb/vaslui_bist_odd_tb.sv
} > "$list" || { echo "FAIL bist odd: cannot write $list"; exit 1; }

# start delays: the odd-at-flush run's after the first odd counts, the
# second-row run's after every slice took the second row
delay_file=tests/cases/bist_mid.start_delay
delay=$(tr -d ' \n' 2>/dev/null < "$delay_file")
if ! [[ $delay =~ ^[0-9]+$ ]]; then
  echo "FAIL bist odd: no start delay in $delay_file"
  exit 1
fi
row_delay_file=tests/cases/bist_mid.row_delay
row_delay=$(tr -d ' \n' 2>/dev/null < "$row_delay_file")
if ! [[ $row_delay =~ ^[0-9]+$ ]]; then
  echo "FAIL bist odd: no start delay in $row_delay_file"
  exit 1
fi

# all eight counts odd on the first line that matches
counts_odd() {
  grep -m1 "$1" "$log" | awk '{ for (i = NF - 7; i <= NF; i++) if ($i !~ /^[0-9]+$/ || $i % 2 == 0) even++ } END { exit NR != 1 || even > 0 }'
}

# run NAME PLUSARGS...: sets log, status, seconds, started, passed, start_odd,
# flush_odd
run() {
  local name=$1
  shift
  log=$work/$name.log
  rm -f "$log"
  local begin=$SECONDS
  status=0
  THREADS=${THREADS:-4} timeout 600 "$netsim" "$log" vaslui_bist_odd_tb "$list" \
    +test=bist_mid "+seed=${SEED:-1}" "+period_ns=$grade_period_ns" "$@" || status=$?
  seconds=$((SECONDS - begin))
  # a run at another period is no run of this grade, so it counts as not finished
  if ! grep -q "^test .*, clock period $grade_period_ps ps$" "$log"; then
    echo "FAIL bist odd: $name did not run clk at the grade's $grade_period_ps ps"
    status=2
  fi

  started=0
  grep -q '^BIST start at cycle' "$log" && started=1
  passed=0
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q -E '^(BENCH FAIL|ERROR|FATAL|error)' "$log"; then
    passed=1
  fi
  start_odd=0
  counts_odd '^BIST start at cycle .*FIFO counts' && start_odd=1
  flush_odd=0
  if [ "$(grep -c '^flush .*FIFO counts' "$log")" -eq 1 ] && counts_odd '^flush .*FIFO counts'; then
    flush_odd=1
  fi
}

show() {
  grep -E '^(input held|second row|BIST|flush|out_pack|beats|BENCH)' "$log" | head -14 | sed 's/^/  /'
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

  # two window periods past the second row's start cover every phase
  for ((n = 0; n < 16; n++)); do
    run "search_row_$n" +second_row "+start_delay=$n"
    if [ $started -eq 0 ]; then
      echo "row delay $n: no start"
      continue
    fi
    echo "row delay $n: start$(grep -m1 '^BIST start' "$log" | sed 's/.*FIFO counts/ counts/'), flush$(grep -m1 '^flush' "$log" | sed 's/.*FIFO counts/ counts/'), bench $([ $passed -eq 1 ] && echo passed || echo failed)"
  done
  echo "start delay in $row_delay_file: $row_delay"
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

  run second_row +second_row "+start_delay=$row_delay"
  show
  if [ $passed -eq 1 ] && [ $started -eq 1 ] && [ $start_odd -eq 1 ] && [ $flush_odd -eq 1 ]; then
    echo "PASS bist odd, odd counts at the start and at the flush, row delay $row_delay ($seconds s)"
  else
    grep -E '^(ERROR|FATAL|error)' "$log" | head -5 | sed 's/^/  /'
    echo "FAIL bist odd, odd counts at the start and at the flush, row delay $row_delay (exit $status, $seconds s, $log)"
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

run bad_row_flush +second_row "+start_delay=$row_delay" +skip_pack_flush
bad "the second-row run without the out_pack flush"

# one cycle late a window lands before the start; two windows late the row has
# issued one more window by the time the hold stops it
run bad_row_start +second_row "+start_delay=$((row_delay + 1))"
bad "the second-row run started where the start meets even counts" "BENCH FAIL FIFO counts at the BIST start"

run bad_row_late +second_row "+start_delay=$((row_delay + 8))"
bad "the second-row run started where the flush meets even counts" "BENCH FAIL FIFO counts at the flush"
exit $failed
