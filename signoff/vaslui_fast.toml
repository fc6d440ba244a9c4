# the 1.2 GHz grade of vaslui: the same RTL, outline and pins as signoff/vaslui.toml,
# built in build/fast with GRADE=fast, so the constraints take clk at that grade's period
include = "signoff/vaslui_fast.limits.toml"
design = "designs/vaslui_fast.json"

# an early run can point slice_views at views of a slice netlist with -D.
# The signed-off layout is the ECO's, and -D stage=base times the layout
# before it.
[vars]
slice_views = "build/fast/vaslui_slice/views"
stage = "final"

[files]
synth = "build/fast/vaslui/synth.v"
def = "build/fast/vaslui/$stage.def"
gds = "build/fast/vaslui/$stage.gds"

# ECO
# the change file in eco/ rewires spare cells on the routed base, so only
# wires may differ from it
[frozen]
start = "build/fast/vaslui/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only ECO: spares are connected in place of new cells, and only the nets that it touched are routed again"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "func", GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "shift", GRADE = "fast" }

[[mode]]
name = "bist"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "bist", GRADE = "fast" }

# port budgets beside the locked ones
# every port register runs on tck while the chains shift, so the stream ports take the test budget
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in the functional modes the scan ports join the slices' chains directly and take the slice port budget
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.333]

# hardened slice and the memories inside it
[[macro]]
name = "vaslui_slice"
lef = "$slice_views/vaslui_slice.lef"
gds = "$slice_views/vaslui_slice.gds"
lib = { SS = "$slice_views/vaslui_slice_ss.lib", TT = "$slice_views/vaslui_slice_tt.lib", FF = "$slice_views/vaslui_slice_ff.lib" }
# the levels check reads the fast slice's own sign-off run
report = "build/signoff/vaslui_slice_fast/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "an asynchronous pin whose both edges pass the two stages of u_clk_rst.u_sync_reset on the core clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "an asynchronous pin, whose synchronizer u_clk_rst.u_sync_reset runs on tck through the clock mux while the chains shift and is kept off them"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the asynchronous clear of the TAP flops. tms is high while trst_n is released, so the state stays in Test-Logic-Reset and the request, done and fail flops hold 0 whichever tck edge sees the release first"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*"]
reason = "the BIST request, a level from tck that passes the two stages of u_row_seq.u_request_sync into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_row_seq.bist_done_clk*"]
reason = "BIST done, a level from clk that passes the two stages of u_tap.u_done_sync into tck"

[[crossing]]
scheme = "qualified"
from = ["u_row_seq.bist_fail_clk*"]
reason = "the fail bits are held in clk from the cycle done rises until the next start, and u_tap.fail_tck loads them once, while the synchronized done is 1 and the TAP's own done is still 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_pkt_decode.errors*"]
reason = "each error flag passes its own two stages in u_tap.g_error_sync into tck, and every flag is sticky until rst_n, so the bits need no common edge"

# scan
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched by placement after synthesis, so the chains exist only in the layout; each slice's scan_in then comes from the last flop of its spine segment, read only while scan_en is 1, and the scan shift simulation checks those paths"

# peak power is that of the steady rows, whose bounds the workload run prints
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# abstracts for the integrator, written by make handoff and copied by make handoff-commit
[[rebuilt]]
committed = "views/fast/vaslui.lef"
built = "build/fast/vaslui/handoff/vaslui.lef"

[[rebuilt]]
committed = "views/fast/vaslui_func_*.lib"
built = "build/fast/vaslui/handoff/vaslui_func_*.lib"

[[rebuilt]]
committed = "views/fast/vaslui_shift_*.lib"
built = "build/fast/vaslui/handoff/vaslui_shift_*.lib"
