source flow/common.tcl

# one corner a session, as sign-off times them
set stage $::env(STAGE)
set ::clock_tree_built 1
load_stage $stage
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
report_clock_skew > ${prefix}_clock.rpt
report_clock_skew -hold >> ${prefix}_clock.rpt
report_clock_latency >> ${prefix}_clock.rpt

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

# insertion delay to flops and to sram clock pins
# the tree as built, so without the derates, which the reports above carry
unset_timing_derate
set sinks(flop) {}
set sinks(sram) {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend sinks(flop) $pin
  }
}
foreach inst [macros] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin clocks] ne ""} {
      lappend sinks(sram) $pin
    }
  }
}
set slew 0.0
set all {}
foreach kind {flop sram} {
  set arrivals {}
  foreach pin $sinks($kind) {
    lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  set arrivals [lsort -real $arrivals]
  lappend all {*}$arrivals
  puts $summary "${kind}_clock_pins [llength $sinks($kind)]"
  puts $summary "${kind}_latency_ps [format %.1f [lindex $arrivals 0]] [format %.1f [lindex $arrivals end]]"
}
set all [lsort -real $all]
puts $summary "clock_skew_ps [format %.1f [expr {[lindex $all end] - [lindex $all 0]}]]"
puts $summary "clock_pin_slew_max_ps [format %.1f $slew]"

# registers on port paths against the mean arrival
set mean 0.0
foreach pin $sinks(flop) {
  set mean [expr {$mean + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$mean / [llength $sinks(flop)]}]
set port_registers {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set spread 0.0
foreach pin $sinks(flop) {
  if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $mean))}]
  }
}
puts $summary "port_register_spread_ps [format %.1f $spread]"

# slew and load limits
# the scan enable tree is constant under the constraints, and its slews show
# only with the case analysis lifted
unset_case_analysis [get_ports $scan_enable]
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
puts $summary "max_slew_violations [sta::max_slew_violation_count]"
puts $summary "max_capacitance_violations [sta::max_capacitance_violation_count]"
close $summary
puts [exec cat ${prefix}_summary.txt]
