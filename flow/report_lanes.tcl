source flow/common.tcl

# the routed slice in one mode at one corner, as sign-off times it
set ::clock_tree_built 1
load_stage final
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set mode $::env(SDC_MODE)
set reports $build_dir/reports
file mkdir $reports
set out [open $reports/lanes_${mode}_[string tolower $corner].txt w]

proc centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock at every SRAM pin, with the cells that drive it
puts $out "sram clock pins: name, slew ps, arrival ps, driver, its distance um, the clock gate, its distance um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]] {
  foreach pin_name {clk wclk rclk} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
      continue
    }
    set name [$inst getName]/$pin_name
    set pin_at [centre [$pin getBBox]]
    set sta_pin [get_pins $name]
    set cell [[net_driver [$pin getNet]] getInst]
    set line [format "%-26s %6.1f %6.1f  %s %s %5.1f" $name [get_property $sta_pin slew_max] \
      [get_property $sta_pin arrival_max_rise] [[$cell getMaster] getName] [$cell getName] \
      [distance $pin_at [centre [$cell getBBox]]]]
    for {set depth 0} {$depth < 4 && ![string match ICG* [[$cell getMaster] getName]]} {incr depth} {
      set input [$cell findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [net_driver [$input getNet]]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
    }
    if {[string match ICG* [[$cell getMaster] getName]]} {
      append line [format "  %s %5.1f" [$cell getName] [distance $pin_at [centre [$cell getBBox]]]]
    }
    puts $out $line
  }
}

# lane mux cells
puts $out ""
foreach lane {0 1 2} {
  set west [[block] findInst u_coef_g0_l$lane.u_ram]
  set east [[block] findInst u_coef_g1_l$lane.u_ram]
  set x0 [microns [[$west getBBox] xMax]]
  set x1 [microns [[$east getBBox] xMin]]
  set y0 [microns [[$east getBBox] yMin]]
  set y1 [microns [[$east getBBox] yMax]]
  set inside 0
  set total 0
  set west_sinks {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set net [[$west findITerm "rd_out\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend west_sinks [[$iterm getInst] getName]
    }
  }
  set seen {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set net [[$east findITerm "rd_out\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set name [$cell getName]
      if {$name in $west_sinks && [string match $lane_mux_pattern $name] && $name ni $seen} {
        lappend seen $name
        incr total
        lassign [centre [$cell getBBox]] x y
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          incr inside
        }
      }
    }
  }
  puts $out [format "lane %d mux cells %d, in the channel %d (x %.2f to %.2f, y %.2f to %.2f um)" $lane $total $inside $x0 $x1 $y0 $y1]
}

# clock
puts $out ""
report_clock_latency > $reports/lanes_${mode}_[string tolower $corner]_latency.rpt
set latency [open $reports/lanes_${mode}_[string tolower $corner]_latency.rpt]
puts $out [read $latency]
close $latency

# slack
puts $out "setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"
set rams [get_pins -of_objects [get_cells {u_coef_g*_l*.u_ram}] -filter "direction == output"]
set prefix $reports/lanes_${mode}_[string tolower $corner]
report_checks -path_delay max -through $rams -to [get_cells {u_coef_fetch.mac_coef*}] -format full_clock_expanded -digits 1 -fields {cap slew} > ${prefix}_read.rpt
report_checks -path_delay max -from [get_cells {u_coef_fetch.mac_coef*}] -format full_clock_expanded -digits 1 -fields {cap slew} > ${prefix}_coefficient.rpt
foreach {label file} [list "ram read data to the coefficient register" ${prefix}_read.rpt \
    "coefficient register to the multipliers" ${prefix}_coefficient.rpt] {
  set report [open $file]
  set text [read $report]
  close $report
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    fail "no slack in $file"
  }
  regexp -line {Endpoint: (\S+)} $text -> endpoint
  regexp -line {Startpoint: (\S+)} $text -> startpoint
  puts $out "worst path, $label: slack $slack ps, $startpoint to $endpoint"
}
close $out
