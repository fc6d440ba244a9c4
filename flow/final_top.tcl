source flow/common.tcl
source flow/corners_top.tcl

set ::clock_tree_built 1
load_top_corners route SS
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
# filler cells only: decap cells placed after routing can break spacing to
# the wires
set fillers {}
foreach vt $vts {
  foreach stem $fill_cells {
    lappend fillers $stem[dict get {RVT R LVT L SLVT SL} $vt]
  }
}
filler_placement $fillers
global_connect

# checks
set reports $build_dir/reports
file mkdir $reports
check_legal
check_macros $macro_orients
check_supplies
check_constrained
detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations after fill: $markers"
if {$markers > 0} {
  fail "the filled layout has $markers violations, see $reports/final_drc.rpt"
}

save_stage base
write_verilog $build_dir/base.v
