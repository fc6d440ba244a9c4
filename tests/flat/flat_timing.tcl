proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# flow settings
set corner [setting CORNER SS]
set mode [setting SDC_MODE func]
set ::env(CORNER) $corner
set ::env(SDC_MODE) $mode
set ::env(LEVEL) vaslui
set ::env(VT_LIST) [setting VT_LIST {RVT LVT}]
set ::env(MACROS) [setting MACROS {fakeram_256x64 fakeregfile_128x64}]
set ::env(THREADS) [setting THREADS 4]
set ::env(BLOCK_VIEWS) ""
set grade [setting GRADE standard]
set grade_dir [expr {$grade eq "standard" ? "" : "$grade/"}]
set grade_suffix [expr {$grade eq "standard" ? "" : "_$grade"}]
set out [setting FLAT_OUT build/${grade_dir}flat/${mode}_[string tolower $corner]]
set ::env(BUILD_DIR) $out
source flow/common.tcl
file mkdir $out

# inputs
set slice_dir [setting SLICE_SIGNOFF_DIR build/signoff/vaslui_slice$grade_suffix]
set top_dir [setting TOP_SIGNOFF_DIR build/signoff/vaslui$grade_suffix]
set sdc [setting FLAT_SDC constraints/vaslui.sdc]
set slice_netlist $slice_dir/layout/final.v
set slice_spef $slice_dir/parasitics/$corner.spef
set top_netlist $top_dir/layout/final.v
set top_spef $top_dir/parasitics/$corner.spef
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no input $file"
  }
}
puts "flat timing $mode $corner: $top_netlist with $slice_netlist"

# a command that warns is taken as failed
proc clean {what command} {
  if {[catch {with_output_to_variable messages { {*}$command }} message]} {
    if {[info exists messages]} {
      puts -nonewline $messages
    }
    fail "$what: $message"
  }
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$what: $line"
    }
  }
}

# netlists
# the slice is kept as a module of its own, so each instance can take the
# slice's parasitics by path
read_libraries
clean "read $slice_netlist" [list read_verilog $slice_netlist]
clean "read $top_netlist" [list read_verilog $top_netlist]
clean "link of vaslui" {link_design -hier vaslui}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![get_property $cell is_hierarchical]} {
    fail "$slice is not a linked instance of vaslui_slice"
  }
}

# parasitics
proc read_parasitics {file design args} {
  set channel [open $file]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]*)"} $head -> found] || $found ne $design} {
    fail "$file is not a SPEF of $design"
  }
  clean "read_spef $args $file" [list read_spef {*}$args $file]
}
read_parasitics $top_spef vaslui
foreach slice $slices {
  read_parasitics $slice_spef vaslui_slice -path $slice
}

# every driver with a load must be annotated
# only nets with no load (unused full-adder outputs, spare ties) were left
# out of the extraction
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation not reported: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers are annotated only in part"
}
set listed 0
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name is not found"
  }
  if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  fail "$unannotated unannotated drivers counted and $listed listed"
}
if {[llength $loaded]} {
  fail "[llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 4]"
}

# constraints
set ::clock_tree_built 1
check_sdc_clean $sdc

# slice constraints
# the slice's own constraints reach only its ports, so the flat session repeats
# what they set inside: twice the derate on the typical-only SRAM views, and
# the BIST select held in bist mode
set sram_cells [get_lib_cells [lmap macro $::env(MACROS) { string cat */ $macro }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
if {$mode eq "bist"} {
  foreach slice $slices {
    set select [get_pins -quiet $slice/u_mbist.running*/QN]
    if {[llength $select] != 1} {
      fail "$slice has [llength $select] BIST select pins"
    }
    set_case_analysis 0 $select
  }
}

# slack
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "cells [sta::network_leaf_instance_count]"
puts $summary "unannotated_unloaded_drivers $unannotated"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $summary "hold_violations [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt

# paths at the ports, across the slice boundary and inside the slices
set slice_inputs [get_pins -of_objects [get_cells $slices] -filter "direction == input"]
set slice_outputs [get_pins -of_objects [get_cells $slices] -filter "direction == output"]
set slice_starts {}
set slice_ends {}
foreach pin [all_registers -clock_pins] {
  if {[string match u_slice*/* [get_full_name $pin]]} {
    lappend slice_starts $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {[string match u_slice*/* [get_full_name $pin]]} {
    lappend slice_ends $pin
  }
}
set groups [list \
  from_ports [list -from [all_inputs -no_clocks]] \
  to_ports [list -to [all_outputs]] \
  into_slices [list -through $slice_inputs] \
  out_of_slices [list -through $slice_outputs] \
  inside_slices [list -from $slice_starts -to $slice_ends]]
foreach {side file} {setup setup.rpt hold hold.rpt} {
  set delay [dict get {setup max hold min} $side]
  foreach {group selection} $groups {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$selection]
    if {![llength $paths]} {
      puts $summary "${side}_${group}_ps none"
      continue
    }
    puts $summary "${side}_${group}_ps [format %.1f [get_property [lindex $paths 0] slack]]"
    set report [open $out/$file a]
    puts $report "\nWorst $side path, $group\n"
    close $report
    report_checks -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded \
      {*}$selection >> $out/$file
  }
}

# clock insertion
# the tree as built, so without the derates that the slack figures carry
if {$mode eq "func"} {
  unset_timing_derate
  set sinks(spine) {}
  set sinks(slice) {}
  set sinks(sram) {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $::env(MACROS)} {
      continue
    }
    if {[string match u_slice*/* [get_full_name $pin]]} {
      lappend sinks(slice) $pin
    } else {
      lappend sinks(spine) $pin
    }
  }
  foreach macro $::env(MACROS) {
    foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {"clk" in [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
          lappend sinks(sram) $pin
        }
      }
    }
  }

  set clock_report [open $out/clock.rpt w]
  puts $clock_report [format "%-28s %7s %9s %9s" group pins min_ps max_ps]
  set every {}
  foreach kind {spine slice sram} {
    if {![llength $sinks($kind)]} {
      fail "no $kind clock pins on clk"
    }
    set arrivals {}
    foreach pin $sinks($kind) {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals $early $late
      set owner spine
      regexp {^(u_slice\d+)/} [get_full_name $pin] -> owner
      lappend by_owner($owner) $early $late
    }
    set arrivals [lsort -real $arrivals]
    lappend every {*}$arrivals
    puts $summary "${kind}_clock_pins [llength $sinks($kind)]"
    puts $summary "${kind}_insertion_ps [format {%.1f %.1f} [lindex $arrivals 0] [lindex $arrivals end]]"
  }
  foreach owner [concat spine $slices] {
    set arrivals [lsort -real $by_owner($owner)]
    puts $clock_report [format "%-28s %7d %9.1f %9.1f" $owner [expr {[llength $arrivals] / 2}] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  set every [lsort -real $every]
  set early [lindex $every 0]
  set late [lindex $every end]
  puts $summary "insertion_ps [format {%.1f %.1f} $early $late]"
  puts $summary "skew_ps [format %.1f [expr {$late - $early}]]"
  if {$corner eq "SS"} {
    puts $summary "insertion_limit_ps $cts_insertion_budget"
    puts $summary "skew_limit_ps $cts_flat_skew_budget"
  }
  puts $clock_report ""
  close $clock_report
  report_clock_latency -clock clk -digits 1 >> $out/clock.rpt
}

close $summary
puts [exec cat $out/summary.txt]
