#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
work=${WORK:-build/${grade_dir}netlist/reset}
runs=${RESET_RUNS:-rtl netlist}
mkdir -p "$work"
status=0
bench="tb/vaslui_tap_host.sv $here/reset_x_probe.sv $here/reset_x_tb.sv"
# X_ALLOWED names the signals, comma separated, whose X after reset is accepted
plusargs="+x_allowed=${X_ALLOWED:-none}"

for run in $runs; do
  case $run in
    rtl)
      if [ -z "$rtl_files" ]; then
        echo "FAIL designs/vaslui.json names no RTL"
        status=1
        continue
      fi
      simulate reset_x_rtl reset_x_tb $(kit_models) tb/models/*.v $rtl_files $bench -- $plusargs || status=1
      ;;
    netlist)
      sim_copy "$NETLIST_SLICE" "$work/vaslui_slice.v" && sim_copy "$NETLIST_TOP" "$work/vaslui.v" || { status=1; continue; }
      simulate reset_x_netlist reset_x_tb $(kit_models) tb/models/*.v "$work/vaslui_slice.v" "$work/vaslui.v" $bench -- $plusargs || status=1
      ;;
  esac
done
verdict "reset check"
