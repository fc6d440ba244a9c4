rtl/common/clk_gate.sv
rtl/top/out_pack.sv
tests/units/top/tb_out_pack.sv
