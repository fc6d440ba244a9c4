# release 1.3: the reserved output codes, an ECO on vaslui_slice's signed-off layout
include = "signoff/vaslui_slice.limits.toml"
design = "designs/vaslui_slice_codes.json"

[files]
synth = "build/codes/vaslui_slice/synth.v"
def = "build/codes/vaslui_slice/final.def"
gds = "build/codes/vaslui_slice/final.gds"

# ECO
# the change file wires spare gates into the output clamp on the released
# layout, so only wires may differ from it
[frozen]
start = "build/vaslui_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a functional ECO built from spare cells alone: spares are connected in place of new cells, and only the nets that it touched are routed again"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "bist" }

# port budgets
# a flop drives and captures every port on both sides, so 40% of the period lies outside in every mode
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched by placement after synthesis, so the chain exists only in the layout"

# peak power is that of the steady rows, whose bounds the workload run prints
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# abstracts for the integrator, written by make handoff and copied by make handoff-commit
[[rebuilt]]
committed = "views/codes/vaslui_slice.lef"
built = "build/codes/vaslui_slice/handoff/vaslui_slice.lef"

[[rebuilt]]
committed = "views/codes/vaslui_slice_func_*.lib"
built = "build/codes/vaslui_slice/handoff/vaslui_slice_func_*.lib"

[[rebuilt]]
committed = "views/codes/vaslui_slice_shift_*.lib"
built = "build/codes/vaslui_slice/handoff/vaslui_slice_shift_*.lib"
