# the reserved codes: the top of vaslui, unchanged, with the slices of
# signoff/vaslui_slice_codes.toml
include = "signoff/vaslui.limits.toml"
design = "designs/vaslui_codes.json"

[vars]
slice_views = "build/codes/vaslui_slice/views"

# the top's database is the released one; its GDS takes the changed slice
[files]
synth = "build/vaslui/synth.v"
def = "build/codes/vaslui/final.def"
gds = "build/codes/vaslui/final.gds"

# ECO
# nothing at the top changes. Sign-off refuses a start DEF that equals the
# final one, so the start is the top's netlist, and make release-match holds
# the DEF (placement and base layers) byte-equal to the top's
[frozen]
start = "build/vaslui/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top takes the ECO in its slices alone, so its netlist and layout are those of the grade's top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/vaslui.sdc"]
vars = { SDC_MODE = "bist" }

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
input_ns = [0.0, 0.377]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.377]

# hardened slice and the memories inside it
[[macro]]
name = "vaslui_slice"
lef = "$slice_views/vaslui_slice.lef"
gds = "$slice_views/vaslui_slice.gds"
lib = { SS = "$slice_views/vaslui_slice_ss.lib", TT = "$slice_views/vaslui_slice_tt.lib", FF = "$slice_views/vaslui_slice_ff.lib" }
# the levels check reads the ECO slice's own sign-off run
report = "build/signoff/vaslui_slice_codes/report.json"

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

