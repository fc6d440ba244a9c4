#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
work=${WORK:-build/netlist/scan}
levels=${SCAN_LEVELS:-slice top}
mkdir -p "$work"
status=0
models=$(for model in $(kit_models) tb/models/*.v; do echo "--model $model"; done)

for level in $levels; do
  case $level in
    slice)
      netlists="--netlist $NETLIST_SLICE"
      top=vaslui_slice
      expect=${EXPECT_SLICE:-}
      ;;
    top)
      netlists="--netlist $NETLIST_TOP --netlist $NETLIST_SLICE"
      top=vaslui
      expect=${EXPECT_TOP:-}
      ;;
  esac

  echo "trace of the chains of $top"
  if python3 "$here/scan_chains.py" --top "$top" $netlists $models \
      --plusargs "$work/$level.chains" --members "$work/$level.members" > "$work/$level.trace" 2>&1; then
    sed 's/^/  /' "$work/$level.trace"
  else
    sed 's/^/  /' "$work/$level.trace" | tail -20
    echo "FAIL trace of $top"
    status=1
  fi
  # the shift must find the traced lengths and polarities, or those that
  # EXPECT_SLICE and EXPECT_TOP give
  [ -n "$expect" ] || expect=$work/$level.chains

  sim_copy "$NETLIST_SLICE" "$work/vaslui_slice.v" || { status=1; continue; }
  files="$work/vaslui_slice.v"
  if [ "$level" = top ]; then
    sim_copy "$NETLIST_TOP" "$work/vaslui.v" || { status=1; continue; }
    files="$files $work/vaslui.v"
  fi
  simulate "scan_shift_$level" "scan_shift_${level}_tb" $(kit_models) tb/models/*.v $files \
    "$here/scan_chain_check.sv" "$here/scan_shift_${level}_tb.sv" -- $(cat "$expect" 2>/dev/null) || status=1
done
verdict "scan shift"
