#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
work=${WORK:-build/${grade_dir}netlist/bist}
runs=${BIST_RUNS:-slice slice_stuck top top_stuck}
mkdir -p "$work"
status=0

# the faulty filter RAM, macro 4 + 3g + k for group g and lane k
slice=${STUCK_SLICE:-5}
group=${STUCK_GROUP:-1}
lane=${STUCK_LANE:-1}
stuck_bit=${STUCK_BIT:-37}
macro=$((4 + 3 * group + lane))
ram=u_coef_g${group}_l${lane}.u_ram
python3 "$here/stuck_ram.py" tb/models/fakeram_256x64.v "$work/fakeram_256x64_stuck.v" || exit 1
sim_copy "$NETLIST_SLICE" "$work/vaslui_slice.v" || exit 1

# the top starts with every flop unknown, and BIST_START=random draws start
# values instead
top_start=${BIST_START:-x}

for run in $runs; do
  case $run in
    slice)
      simulate bist_slice bist_slice_tb $(kit_models) tb/models/*.v "$work/vaslui_slice.v" \
        "$here/bist_slice_tb.sv" || status=1
      ;;
    slice_stuck)
      simulate bist_slice_stuck bist_slice_tb $(kit_models) "$work/fakeram_256x64_stuck.v" tb/models/fakeregfile_128x64.v \
        "$work/vaslui_slice.v" "$here/bist_slice_tb.sv" -- \
        "+stuck_ram=bist_slice_tb.dut.$ram" "+stuck_bit=$stuck_bit" "+expect_fail=$macro" || status=1
      ;;
    top|top_stuck)
      sim_copy "$NETLIST_TOP" "$work/vaslui.v" || { status=1; continue; }
      if [ "$run" = top ]; then
        NETSIM_START=$top_start simulate bist_top bist_tap_tb $(kit_models) tb/models/*.v "$work/vaslui_slice.v" "$work/vaslui.v" \
          tb/vaslui_tap_host.sv "$here/bist_tap_tb.sv" || status=1
      else
        NETSIM_START=$top_start simulate bist_top_stuck bist_tap_tb $(kit_models) "$work/fakeram_256x64_stuck.v" tb/models/fakeregfile_128x64.v \
          "$work/vaslui_slice.v" "$work/vaslui.v" tb/vaslui_tap_host.sv "$here/bist_tap_tb.sv" -- \
          "+stuck_ram=bist_tap_tb.dut.u_slice$slice.$ram" "+stuck_bit=$stuck_bit" "+expect_fail=$((1 + 10 * slice + macro))" || status=1
      fi
      ;;
  esac
done
verdict "BIST"
