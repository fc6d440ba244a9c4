source flow/common.tcl
source flow/corners_top.tcl

# one corner a session, as sign-off times them
# the slice view warns of tied and shared pins when the timing graph is built,
# which at_mean_arrival in the constraints does, so the graph is built ahead of the
# constraint check
set stage $::env(STAGE)
set ::clock_tree_built 1
load_top_corners $stage $corner
switch $stage {
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
}

set reports $build_dir/reports
file mkdir $reports
set prefix $reports/${stage}_[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > ${prefix}_hold.rpt
report_clock_skew -include_internal_latency > ${prefix}_clock.rpt
report_clock_skew -hold -include_internal_latency >> ${prefix}_clock.rpt
report_clock_latency -include_internal_latency >> ${prefix}_clock.rpt

# area, fill aside
set cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set fixed_area [expr {$fixed_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [open ${prefix}_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.2f [expr {100 * ($cell_area + $fixed_area) / $core_area}]]"

# slack
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

# insertion to the slice clock pins and to the spine flops
# the tree as built, so without the derates, which the reports above carry
unset_timing_derate
set sinks(slice) {}
set sinks(spine) {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks(slice) $pin
  } else {
    lappend sinks(spine) $pin
  }
}
set slew 0.0
foreach kind {slice spine} {
  set arrivals {}
  foreach pin $sinks($kind) {
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set arrivals [lsort -real $arrivals]
  set range($kind) [list [lindex $arrivals 0] [lindex $arrivals end]]
  puts $summary "${kind}_clock_pins [llength $sinks($kind)]"
  puts $summary "${kind}_latency_ps [format {%.1f %.1f} {*}$range($kind)]"
}
puts $summary "clock_pin_slew_max_ps [format %.1f $slew]"

# flat estimate
# each slice pin's arrival plus the clock tree inside the slice, as its view
# gives it, against the spine flops
with_output_to_variable flat { report_clock_latency -clock clk -include_internal_latency -digits 1 }
if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $flat -> early late]} {
  fail "no clock latency of clk in: $flat"
}
puts $summary "flat_latency_ps $early $late"
puts $summary "flat_skew_ps [format %.1f [expr {$late - $early}]]"

# registers on port paths against the mean arrival
set mean 0.0
foreach pin $sinks(spine) {
  set mean [expr {$mean + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$mean / [llength $sinks(spine)]}]
set port_registers {}
foreach cell [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set spread 0.0
foreach pin $sinks(spine) {
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
}
puts $summary "port_register_spread_ps [format %.1f $spread]"

# slew and load limits
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
puts [exec cat ${prefix}_summary.txt]

# budgets of the tree at SS
if {$corner eq "SS"} {
  set budgets [open ${prefix}_budgets.txt w]
  foreach {name value limit} [list trunk_ps [lindex $range(slice) 1] $cts_trunk_budget \
      insertion_ps $late $cts_insertion_budget flat_skew_ps [expr {$late - $early}] $cts_flat_skew_budget] {
    puts $budgets "$name [format %.1f $value] limit $limit [expr {$value <= $limit ? "met" : "MISSED"}]"
  }
  close $budgets
  puts [exec cat ${prefix}_budgets.txt]
}
