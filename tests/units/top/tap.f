rtl/common/sync_bit.sv
rtl/top/tap.sv
rtl/top/row_seq.sv
tests/units/top/tb_tap.sv
