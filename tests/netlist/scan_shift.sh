#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
work=${WORK:-build/${grade_dir}netlist/scan}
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

  # the shift constraints take the hold check off the first stage of the bist
  # request synchronizer, so the shift is run again with that stage loading an
  # unknown value at every edge: nothing that it captures may reach a chain
  if [ "$level" = top ] && [ -z "${SHIFT_UNCHECKED:-}" ]; then
    SHIFT_UNCHECKED=$(sed -n -E 's/^\s*\w+\s+\\(u_row_seq\.u_request_sync\.stage1\S*)\s+\(.*/\1/p' "$work/vaslui.v")
  fi
  if [ "$level" = top ]; then
    if [ "$(echo "$SHIFT_UNCHECKED" | wc -w)" -ne 1 ]; then
      echo "FAIL not exactly one first stage of the bist request synchronizer in $NETLIST_TOP: '$SHIFT_UNCHECKED'"
      status=1
    elif python3 "$here/netlist_edit.py" "$work/vaslui.v" "$work/vaslui_unchecked.v" "$SHIFT_UNCHECKED" D "1'bx"; then
      simulate scan_shift_top_unchecked scan_shift_top_tb $(kit_models) tb/models/*.v "$work/vaslui_slice.v" \
        "$work/vaslui_unchecked.v" "$here/scan_chain_check.sv" "$here/scan_shift_top_tb.sv" -- \
        $(cat "$expect" 2>/dev/null) || status=1
    else
      echo "FAIL no copy of the top netlist with $SHIFT_UNCHECKED unknown"
      status=1
    fi
  fi
done
verdict "scan shift"
