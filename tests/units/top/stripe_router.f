rtl/top/skid_buffer.sv
rtl/top/stripe_router.sv
tests/units/top/tb_stripe_router.sv
