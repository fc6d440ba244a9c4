`verilator_config
// latency assertions look back a whole window latency
lint_off -rule TICKCOUNT -file "*/rtl/slice/vaslui_slice.sv"
// the stand-in clock gate is a latch
lint_off -rule LATCH -file "*/tests/units/slice_ctrl/ICGx1_ASAP7_75t_R.sv"
// the scan chain input is connected when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*/rtl/slice/vaslui_slice.sv" -match "*scan_in*"
// the latency figures are read by the slice's latency assertion
lint_off -rule UNUSEDPARAM -file "*/rtl/slice/*.sv" -match "*LATENCY*"
