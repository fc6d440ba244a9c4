#!/usr/bin/env bash
# slice latency from issue read to quad, over the slice bench's full-rate and stall runs
set -euo pipefail
cd "$(dirname "$0")/../.."
source scripts/grade.sh || exit 1

bound="${LATENCY_BOUND:-36}"
out=${LATENCY_OUT:-build/${grade_dir}bench/latency}
mkdir -p "$out"

# the RTL and the bench of the design description, which LATENCY_DESIGN may
# name, as for the reserved-codes ECO
design=${LATENCY_DESIGN:-designs/vaslui_slice$grade_suffix.json}
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || exit 1
cells=$(ls "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

verilator --binary --timing -Wno-fatal -j 4 --top latency_harness \
  $files tb/models/*.v $cells $bench tests/latency/latency_harness.sv \
  -Mdir "$out/obj" -o harness > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "latency: build failed"; exit 1; }

worst=-1
for run in "+test=workload" "+test=stalls +seed=1" "+test=stalls +seed=2"; do
  log="$out/$(echo $run | tr -d '+' | tr ' =' ',_').log"
  "$out/obj/harness" $run "+period_ns=$grade_period_ns" > "$log" 2>&1 || true
  if ! grep -q "^BENCH PASS" "$log"; then
    grep "BENCH FAIL" "$log" | head -5
    echo "latency: bench run $run failed"
    exit 1
  fi
  if ! grep -q "^test .*, clock period $grade_period_ps ps$" "$log"; then
    echo "latency: bench run $run did not run clk at the grade's $grade_period_ps ps"
    exit 1
  fi
  max=$(sed -n 's/^latency max \([0-9]*\) cycles$/\1/p' "$log")
  windows=$(sed -n 's/^latency windows \([0-9]*\)$/\1/p' "$log")
  if [ -z "$max" ]; then
    grep "^latency" "$log"
    echo "latency: $run measured nothing"
    exit 1
  fi
  echo "$run: latency max $max cycles over $windows windows"
  [ "$max" -gt "$worst" ] && worst=$max
done

echo "latency max $worst cycles"
if [ "$worst" -gt "$bound" ]; then
  echo "latency: $worst cycles is over the bound of $bound"
  exit 1
fi
