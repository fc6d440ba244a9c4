source flow/common.tcl
source flow/corners_top.tcl

load_top_corners place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_enable -buffer_name ${scan_enable}_port -net_name ${scan_enable}_tree
detailed_placement

# trunk and h-tree
# the clock port's net is kept along with the trunk, or the builder puts its
# root buffer between the port and the mux (31 ps at SS)
source flow/clock_trunk.tcl
detailed_placement
foreach inst $clock_trunk_cells {
  $inst setPlacementStatus FIRM
}
set trunk_names $clock_trunk_nets
foreach inst $clock_trunk_cells {
  lappend trunk_names [$inst getName]
}
set_dont_touch $trunk_names

# spine trees
# the builder leaves the dont_touch trunk as placed and grows the spine trees
# from the spine taps. No -clk_nets list is given, since it leaves the gated
# branches unbalanced.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set spine_names {}
foreach tap $spine_taps {
  lappend spine_names [[lindex $tap 1] getName]
}
set_dont_touch $spine_names
set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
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

# checks
check_legal
check_macros $macro_orients
check_supplies
check_constrained

save_stage cts
