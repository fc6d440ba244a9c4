source flow/common.tcl
source flow/corners_top.tcl

load_top_corners place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_enable -buffer_name ${scan_enable}_port -net_name ${scan_enable}_tree
detailed_placement

# tree
# the slice clock pins are sinks whose inside latency the builder reads from
# the view's clock tree paths, so the spine flops come out level with the
# slices' own registers. The clock gates' nets are left to the builder,
# since a list of tree nets leaves gated branches unbalanced.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_scan_enable
detailed_placement

# checks
check_legal
check_macros $macro_orients
check_supplies
check_constrained

save_stage cts
