source flow/common.tcl
source flow/corners.tcl

load_corners place $repair_corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# sign-off wants a buffer at every port that switches, and buffer_ports
# leaves out scan_en, which the constraints hold constant
buffer_ports -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net $scan_enable -buffer_name ${scan_enable}_port -net_name ${scan_enable}_tree
detailed_placement

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew
set reports $build_dir/reports
file mkdir $reports
report_cts -out_file $reports/cts_tree.rpt

# lane clock buffers
# the buffers that the tree puts after a filter RAM's clock gate are held
# beside the gate, or legalization takes them out of the channel again
if {[info exists filter_ram_pattern]} {
  source flow/channel_place.tcl
  find_fixed
  foreach inst [macros] {
    if {![regexp $filter_ram_pattern [$inst getName] -> group lane]} {
      continue
    }
    set ram($group,$lane) $inst
  }
  foreach key [array names ram] {
    lassign [split $key ,] group lane
    set inst $ram($key)
    lassign [channel_span $ram(0,$lane) $ram(1,$lane)] x0 x1
    set side [expr {$group == 0 ? $x0 : $x1}]
    lassign [pin_centre $inst clk] pin_x pin_y
    set pin [$inst findITerm clk]
    for {set depth 0} {1} {incr depth} {
      set driver [net_driver [$pin getNet]]
      if {$driver eq "" || $depth > 4} {
        fail "no clock gate found ahead of [$inst getName]"
      }
      if {[string match $clock_gate_master [[$driver getMaster] getName]]} {
        break
      }
      place_in_channel $driver $side $pin_y $x0 $x1
      set pin [$driver findITerm A]
    }
  }
}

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
