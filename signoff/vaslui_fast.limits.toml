# Vaslui-SCL top level, 1.2 GHz grade (spine logic, eight placed slices of that grade), ASAP7
kind = "block"
kit = "asap7"
cells = 24000                      # top logic alone: twice the 12,000-cell estimate

[limits]
ir_drop_pct = 1.6                  # 3% at 1.25x peak is 2.4% at peak; 1.6 here, 0.8 inside each slice

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# front end stream: in_valid, in_type, in_data in; in_ready out
[[timing.port]]
name = "in_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# write-back stream: out_valid, out_data and sideband out; out_ready in
[[timing.port]]
name = "out_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# test access port
[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan chains, shifted on tck
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks, resets and static test pins
[[timing.port]]
name = "*"
modes = ["func", "shift", "bist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C

[[goal]]
figure = "bench_mpixel_per_s"      # FIGURE mpixel_per_s: whole output lines in steady state, noise-texture workload
min = 9565                         # 8 pixels a cycle at 833 ps is 9604; same share of row gaps as the 943 ps grade

# the same outline as the 943 ps grade: the 2:1 die of 604.4 x 302.4 um
[[goal]]
figure = "die_area_um2"
max = 182800
