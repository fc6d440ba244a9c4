# the 1.2 GHz grade of vaslui_slice: the same RTL, outline and pins as signoff/vaslui_slice.toml,
# built in build/fast with GRADE=fast, so the constraints take clk at that grade's period
include = "signoff/vaslui_slice_fast.limits.toml"
design = "designs/vaslui_slice_fast.json"

# the signed-off layout is the ECO's; -D stage=base times the layout before it
[vars]
stage = "final"

[files]
synth = "build/fast/vaslui_slice/synth.v"
def = "build/fast/vaslui_slice/$stage.def"
gds = "build/fast/vaslui_slice/$stage.gds"

# ECO
# the change file in eco/ rewires spare cells on the routed base, so only
# wires may differ from it
[frozen]
start = "build/fast/vaslui_slice/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only ECO: spares are connected in place of new cells, and only the nets that it touched are routed again"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "func", GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "shift", GRADE = "fast" }

[[mode]]
name = "bist"
sdc = ["constraints/vaslui_slice.sdc"]
vars = { SDC_MODE = "bist", GRADE = "fast" }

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
committed = "views/fast/vaslui_slice.lef"
built = "build/fast/vaslui_slice/handoff/vaslui_slice.lef"

[[rebuilt]]
committed = "views/fast/vaslui_slice_func_*.lib"
built = "build/fast/vaslui_slice/handoff/vaslui_slice_func_*.lib"

[[rebuilt]]
committed = "views/fast/vaslui_slice_shift_*.lib"
built = "build/fast/vaslui_slice/handoff/vaslui_slice_shift_*.lib"
