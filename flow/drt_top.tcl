source flow/common.tcl
source flow/corners_top.tcl

set ::clock_tree_built 1
load_top_corners grt $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
set reports $build_dir/reports
file mkdir $reports
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/drt_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# every marker is a sign-off failure, so a route that leaves one stops here
set report [open $reports/drt_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $markers"
if {$markers > 0} {
  # kept for a look at the markers
  write_db $build_dir/route_failed.odb
  fail "detailed route left $markers violations, see $reports/drt_drc.rpt"
}

save_stage route
