#!/usr/bin/env bash
source "$(dirname "$0")/common.sh"
work=${WORK:-build/${grade_dir}netlist/bad}
mkdir -p "$work"
status=0

source "$root/tests/expect.sh" || exit 1

# reset: out_sof of the output stage without its reset, in the rtl
python3 - "$work/out_pack.sv" <<'PY' || exit 1
import sys
text = open("rtl/top/out_pack.sv").read()
reset = """      out_data <= '0;
      out_sof <= 1'b0;
"""
if text.count(reset) != 1:
    sys.exit("rtl/top/out_pack.sv: the reset of out_sof is not where it was")
open(sys.argv[1], "w").write(text.replace(reset, "      out_data <= '0;\n"))
PY
rtl_bad=$(echo "$rtl_files" | sed "s#rtl/top/out_pack.sv#$work/out_pack.sv#")
expect pass reset_rtl "^PASS reset_x_rtl" \
  env WORK="$work/reset_rtl" RESET_RUNS=rtl "$here/reset_x.sh"
expect fail reset_rtl_out_sof "FAIL X after reset: out_sof at 1 probe$" \
  env WORK="$work/reset_rtl_out_sof" RESET_RUNS=rtl RTL_FILES="$rtl_bad" "$here/reset_x.sh"

# reset: slice 3 of the top netlist with its rst_n pin tied high
python3 "$here/netlist_edit.py" "$NETLIST_TOP" "$work/vaslui_slice3_reset.v" u_slice3 rst_n "1'b1" || exit 1
expect pass reset_netlist "^PASS reset_x_netlist" \
  env WORK="$work/reset_netlist" RESET_RUNS=netlist "$here/reset_x.sh"
expect fail reset_netlist_slice3 "FAIL X after reset;X at .* in reset_x_tb.dut.u_slice3" \
  env WORK="$work/reset_netlist_slice3" RESET_RUNS=netlist NETLIST_TOP="$work/vaslui_slice3_reset.v" "$here/reset_x.sh"

# scan: the middle flop of a chain with its scan input tied low, in the
# slice and in a spine segment of the top
expect pass scan "^PASS scan_shift_slice;^PASS scan_shift_top" \
  env WORK="$work/scan" "$here/scan_shift.sh"
slice_flop=$(awk '$1 == "vaslui_slice"' "$work/scan/slice.members" | awk '{ line[NR] = $3 } END { print line[int(NR / 2)] }')
top_flop=$(awk '$1 == "vaslui" && $2 == "scan_out[5]"' "$work/scan/top.members" | awk '{ line[NR] = $3 } END { print line[int(NR / 2)] }')
python3 "$here/netlist_edit.py" "$NETLIST_SLICE" "$work/vaslui_slice_broken.v" "$slice_flop" SI "1'b0" || exit 1
python3 "$here/netlist_edit.py" "$NETLIST_TOP" "$work/vaslui_broken.v" "$top_flop" SI "1'b0" || exit 1
expect fail scan_slice_broken "FAIL vaslui_slice scan_out: the chain is tied to the constant 0;FAIL chain 0:" \
  env WORK="$work/scan_slice_broken" SCAN_LEVELS=slice NETLIST_SLICE="$work/vaslui_slice_broken.v" \
  EXPECT_SLICE="$work/scan/slice.chains" "$here/scan_shift.sh"
expect fail scan_top_broken "FAIL vaslui scan_out\[5\]: the chain is tied to the constant 0;FAIL chain 5:;  chain 4: [0-9]+ flops" \
  env WORK="$work/scan_top_broken" SCAN_LEVELS=top NETLIST_TOP="$work/vaslui_broken.v" \
  EXPECT_TOP="$work/scan/top.chains" "$here/scan_shift.sh"

# scan, shift-mode hold exception: the middle spine flop of chain 5 fed from
# the first stage of the bist request synchronizer, whose value is then
# unknown at every edge, so the unknown reaches that chain
stage=$(sed -n -E 's/^\s*\w+\s+\\(u_row_seq\.u_request_sync\.stage1\S*)\s+\(.*/\1/p' "$NETLIST_TOP")
stage_net=$(python3 - "$NETLIST_TOP" "$stage" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\\" + sys.argv[2] + " ")
body = text[start:text.index(");", start)]
found = re.search(r"\.QN?\(([^()]*)\)", body)
if not found:
    sys.exit("no output pin on " + sys.argv[2])
print(found.group(1).strip())
PY
) || exit 1
python3 "$here/netlist_edit.py" "$NETLIST_TOP" "$work/vaslui_unchecked_chain.v" "$top_flop" SI "$stage_net " || exit 1
expect fail scan_top_unchecked_chain "FAIL scan_shift_top_unchecked;chain 5 cycle [0-9]+: scan_out x" \
  env WORK="$work/scan_top_unchecked_chain" SCAN_LEVELS=top NETLIST_TOP="$work/vaslui_unchecked_chain.v" \
  EXPECT_TOP="$work/scan/top.chains" "$here/scan_shift.sh"

# bist: the faulty filter RAM against a bench that expects no failing macro
expect pass bist_slice "^PASS bist_slice " \
  env WORK="$work/bist" BIST_RUNS=slice "$here/bist_tap.sh"
python3 "$here/stuck_ram.py" tb/models/fakeram_256x64.v "$work/fakeram_256x64_stuck.v" || exit 1
sim_copy "$NETLIST_SLICE" "$work/vaslui_slice.v" || exit 1
expect fail bist_slice_unexpected "stuck bit 37 at 1 in bist_slice_tb.dut.u_coef_g1_l1.u_ram;FAIL bist_fail 0100000000" \
  simulate bist_slice_unexpected bist_slice_tb $(kit_models) "$work/fakeram_256x64_stuck.v" tb/models/fakeregfile_128x64.v \
  "$work/vaslui_slice.v" "$here/bist_slice_tb.sv" -- +stuck_ram=bist_slice_tb.dut.u_coef_g1_l1.u_ram +stuck_bit=37
sim_copy "$NETLIST_TOP" "$work/vaslui.v" || exit 1
expect pass bist_top "^PASS bist_top " \
  env WORK="$work/bist" BIST_RUNS=top "$here/bist_tap.sh"
NETSIM_START=random expect fail bist_top_unexpected "stuck bit 37 at 1 in bist_tap_tb.dut.u_slice5.u_coef_g1_l1.u_ram;FAIL BIST_STATUS [0-9a-f]+ after" \
  simulate bist_top_unexpected bist_tap_tb $(kit_models) "$work/fakeram_256x64_stuck.v" tb/models/fakeregfile_128x64.v \
  "$work/vaslui_slice.v" "$work/vaslui.v" tb/vaslui_tap_host.sv "$here/bist_tap_tb.sv" -- \
  +stuck_ram=bist_tap_tb.dut.u_slice5.u_coef_g1_l1.u_ram +stuck_bit=37

# a bench given no clk period must stop, not run at a period of its own
{ kit_models; printf '%s\n' tb/models/*.v $rtl_files tb/vaslui_tap_host.sv "$here/reset_x_probe.sv" "$here/reset_x_tb.sv"; } \
  > "$work/no_period.f"
expect fail no_period "no clk period: run with \+period_ns=NS" \
  bash -c '"$1" "$2" reset_x_tb "$3"; code=$?; cat "$2"; exit $code' - "$NETSIM" "$work/no_period.log" "$work/no_period.f"

verdict "faulty inputs"
