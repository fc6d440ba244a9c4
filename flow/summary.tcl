set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set sequential 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr sequential
    }
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $build_dir/place_summary.txt w]
puts $summary "cells $cell_count"
puts $summary "sequential $sequential"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "tap_area_um2 [format %.1f $tap_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100 * $utilization}]]"
puts $summary "slvt_pct [format %.2f [expr {100.0 * $slvt / max(1, $cell_count)}]]"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
if {[info exists target_utilization]} {
  # the core that would hold this placement, grown to routing, at the target, with W = H + 15
  set needed [expr {($cell_area * $routed_growth + $tap_area + $macro_area) / $target_utilization}]
  set height_for_target [expr {(-15 + sqrt(225 + 4 * $needed)) / 2}]
  puts $summary "core_for_target_um [format %.1f [expr {$height_for_target + 15}]] [format %.1f $height_for_target]"
}
close $summary
puts [exec cat $build_dir/place_summary.txt]
