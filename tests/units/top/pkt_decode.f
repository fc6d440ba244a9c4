rtl/top/pkt_decode.sv
tests/units/top/tb_pkt_decode.sv
