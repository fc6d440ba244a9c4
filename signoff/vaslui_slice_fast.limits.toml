# Vaslui-SCL slice, 1.2 GHz grade, hardened once and placed eight times, ASAP7
kind = "block"
kit = "asap7"
cells = 52000                      # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.8                  # the slice's share of 2.4% at peak, fed from its own M6 pins

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"                       # scan shift clock, entering on the slice's clk port
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C

# the same outline as the 943 ps grade: 52% utilization of a 140.0 x 121.5 um core, die 141.1 x 122.6 um
[[goal]]
figure = "die_area_um2"
max = 17300
