source flow/common.tcl
source flow/corners.tcl

set ::clock_tree_built 1
load_corners grt $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
set reports $build_dir/reports
file mkdir $reports
set bottom_layer [lindex [split $signal_layers -] 0]

# pin edges of the macros
# the pins of the R0 line buffers lie on M5 tracks, and the router reached
# them from M5 above, stacking vias in one column along each edge (676 of
# 680 markers lay there). An M5 strip over every pin edge leaves the pins
# their M4 escapes. The strips are removed once the nets are routed.
set m5 [[[ord::get_db] getTech] findLayer M5]
set strips {}
foreach macro [macros] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  set half [dbu $pin_edge_strip]
  lappend strips [odb::dbObstruction_create [block] $m5 [expr {$edge - $half}] [$box yMin] [expr {$edge + $half}] [$box yMax]]
}

detailed_route -output_drc $reports/drt_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}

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
