source flow/common.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# the scan swap makes each twin anew, so at the top the twins are put back
# into the spine guides of the flops they replace
set guided {}
if {$level eq "vaslui"} {
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      lappend guided [$inst getName] $group
    }
  }
}
source flow/scan_swap.tcl
foreach {name group} $guided {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "guided cell $name is gone after the scan swap"
  }
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
if {[info exists filter_ram_pattern]} {
  source flow/lane_channels.tcl
}

global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
source flow/spares.tcl
save_stage global

# repair
estimate_parasitics -placement
repair_design

# the constraints hold scan_en constant, so repair leaves its tree unbounded; with the case analysis
# lifted, every net is held to the scan-enable fanout while the tree is buffered
unset_case_analysis [get_ports scan_en]
set_max_fanout $scan_enable_fanout [current_design]
repair_design
read_constraints
detailed_placement
repair_timing -setup
detailed_placement

# checks
check_legal
check_macros $macro_orients
check_supplies
check_constrained

# reports
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 100 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage > $reports/place_cells.rpt
source flow/summary.tcl

save_stage place
