#!/bin/bash
# builds and runs the slice control benches in Verilator; OUT sets the build folder
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/units/slice_ctrl
slice=$root/rtl/slice
models=$root/tb/models
out=${OUT:-$root/build/units/slice_ctrl}
seed=${SEED:-1}
mkdir -p "$out"

gate="$root/rtl/common/clk_gate.sv $here/ICGx1_ASAP7_75t_R.sv"
regfile="$models/fakeregfile_128x64.v $slice/lb_ram.sv"
filter_ram="$models/fakeram_256x64.v $slice/coef_ram.sv"
declare -A files=(
  [lb_write]="$gate $regfile $slice/lb_write.sv $here/tb_lb_write.sv"
  [window]="$gate $regfile $slice/window.sv $here/tb_window.sv"
  [mbist]="$gate $regfile $filter_ram $slice/mbist.sv $here/tb_mbist.sv"
  [cfg_quad]="$slice/cfg_regs.sv $slice/quad_out.sv $here/tb_cfg_quad.sv"
  [slice_smoke]="$gate $models/fakeregfile_128x64.v $models/fakeram_256x64.v $(ls $slice/*.sv) $here/tb_slice_smoke.sv"
)

# bench, plusargs, expected outcome
cases=(
  "lb_write||pass"
  "lb_write|+no_hold|fail"
  "window||pass"
  "window|+corrupt|fail"
  "mbist||pass"
  "mbist|+stuck_lb|pass"
  "mbist|+stuck_coef|pass"
  "mbist|+stuck_lb +expect_pass|fail"
  "cfg_quad||pass"
  "slice_smoke||pass"
)

passed=0
failed=0

# lint of each unit at -Wall
for unit in lb_write lb_ram window quad_out cfg_regs mbist; do
  if verilator --lint-only -Wall --top-module $unit $here/lint.vlt $gate $models/fakeregfile_128x64.v $slice/$unit.sv > "$out/lint_$unit.log" 2>&1; then
    echo "PASS lint $unit"
    passed=$((passed + 1))
  else
    echo "FAIL lint $unit (see $out/lint_$unit.log)"
    failed=$((failed + 1))
  fi
done

for bench in "${!files[@]}"; do
  printf '%s\n' ${files[$bench]} > "$out/$bench.f"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_$bench -f "$out/$bench.f" --Mdir "$out/obj_$bench" -o bench > "$out/build_$bench.log" 2>&1; then
    echo "build of $bench failed (see $out/build_$bench.log)"
  fi
done

for entry in "${cases[@]}"; do
  IFS='|' read -r bench plusargs expect <<< "$entry"
  log="$out/run_${bench}$(echo "$plusargs" | tr -d ' +').log"
  if [ -x "$out/obj_$bench/bench" ] && "$out/obj_$bench/bench" +verilator+seed+$seed $plusargs > "$log" 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  if [ "$outcome" = "$expect" ]; then
    echo "PASS $bench $plusargs (expected to $expect): $(grep -m1 -E '^(lb_write|window|mbist|cfg_regs|slice smoke)' "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $bench $plusargs (expected to $expect, see $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
