source flow/common.tcl
source flow/corners_top.tcl

set ::clock_tree_built 1
load_top_corners cts $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# the router accepts overflow that it judges detailed routing can absorb, and
# writes the congestion report only when there is some, so any report stops
# the flow here, before a detailed route that cannot close
proc route_globally {args} {
  global reports
  set congestion $reports/grt_congestion.rpt
  file delete $congestion
  if {[catch {global_route -verbose -congestion_report_file $congestion {*}$args} message]} {
    fail "global route stopped: $message"
  }
  if {[file exists $congestion]} {
    set report [open $congestion]
    set text [read $report]
    close $report
    fail "global route overflows on [regexp -all {violation type:} $text] gcell edges or more, see $congestion"
  }
}

# global route
route_globally

# repair on the routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
if {$scan_enable_repair eq "before_timing"} {
  repair_scan_enable
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$scan_enable_repair eq "after_timing"} {
  repair_scan_enable
}
detailed_placement
route_globally -end_incremental

# checks
check_legal
check_supplies
check_constrained

save_stage grt
