set level $::env(METRICS_LEVEL)
set odb_file $::env(METRICS_ODB)
set out_dir $::env(METRICS_OUT)

# limits
set slvt_limit 28.0
set utilization_target 52.0
set utilization_tolerance 1.0
set channel_limit_um 12.0
set layer_limit [dict get {vaslui_slice M6 vaslui M7} $level]

set report [open $out_dir/$level.txt w]
set failures 0

proc say {line} {
  global report
  puts $report $line
  puts $line
}

proc verdict {name ok detail} {
  global failures level
  if {$ok} {
    say "PASS $name $level: $detail"
  } else {
    say "FAIL $name $level: $detail"
    incr failures
  }
}

proc give_up {message} {
  global report level
  say "FAIL read $level: $message"
  close $report
  exit 1
}

proc um {dbu} {
  global unit
  expr {double($dbu) / $unit}
}

proc area {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}

# read
if {![file readable $odb_file]} {
  give_up "no readable database $odb_file"
}
if {[catch {read_db $odb_file} message]} {
  give_up "$odb_file does not read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  give_up "$odb_file holds no block"
}
if {[$block getName] ne $level} {
  give_up "$odb_file holds [$block getName], not $level"
}
set unit [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
say "level $level from $odb_file"

# planned values, only to report beside the measured ones, read as the flow
# reads them: the grade, the level's settings and the grade's own
set plan [interp create]
$plan eval {source constraints/grades.tcl}
$plan eval [list source flow/settings/$level.tcl]
set grade [$plan eval {set grade}]
if {$grade ne "standard" && [file exists flow/settings/$grade/$level.tcl]} {
  $plan eval [list source flow/settings/$grade/$level.tcl]
}

# instances by kind
set cells 0
set slvt 0
set lvt 0
set counts {fill 0 decap 0 tap 0 macro 0}
set areas {cell 0.0 tap 0.0 macro 0.0}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macro
    dict set areas macro [expr {[dict get $areas macro] + $size}]
    lappend slices $inst
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    dict incr counts tap
    dict set areas tap [expr {[dict get $areas tap] + $size}]
  } elseif {[$master getType] eq "CORE_SPACER" && [string match DECAP* $name]} {
    # decaps hold area like a cell, but switch nothing
    dict incr counts decap
    dict set areas cell [expr {[dict get $areas cell] + $size}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    dict incr counts fill
  } else {
    incr cells
    dict set areas cell [expr {[dict get $areas cell] + $size}]
    if {[string match *_SL $name]} {
      incr slvt
    } elseif {[string match *_L $name]} {
      incr lvt
    }
  }
}
say "cells $cells"
say "slvt $slvt"
say "lvt $lvt"
say "not counted as cells: [dict get $counts fill] fill, [dict get $counts decap] decap, [dict get $counts tap] tap, [dict get $counts macro] macro instances"
if {$cells == 0} {
  give_up "no standard cells in $odb_file"
}

# slvt share
set share [expr {100.0 * $slvt / $cells}]
verdict slvt [expr {$share <= $slvt_limit}] "[format %.2f $share]% of $cells cells are SLVT, at most $slvt_limit%"
# the lvt share is reported beside it and has no limit
say "lvt share $level: [format %.2f [expr {100.0 * $lvt / $cells}]]% of $cells cells are LVT"

if {$level eq "vaslui"} {
  set slice_file $out_dir/vaslui_slice.txt
  if {![file readable $slice_file]} {
    give_up "no slice figures in $slice_file"
  }
  set handle [open $slice_file]
  set slice_text [read $handle]
  close $handle
  if {![regexp -line {^cells (\d+)$} $slice_text -> slice_cells] || ![regexp -line {^slvt (\d+)$} $slice_text -> slice_slvt]
      || ![regexp -line {^lvt (\d+)$} $slice_text -> slice_lvt]} {
    give_up "$slice_file gives no cell counts"
  }
  set copies 0
  foreach inst $slices {
    if {[[$inst getMaster] getName] eq "vaslui_slice"} {
      incr copies
    }
  }
  set total_cells [expr {$cells + $copies * $slice_cells}]
  set total_slvt [expr {$slvt + $copies * $slice_slvt}]
  set total_share [expr {100.0 * $total_slvt / $total_cells}]
  verdict slvt-block [expr {$total_share <= $slvt_limit}] \
    "[format %.2f $total_share]% of $total_cells cells are SLVT ($cells top cells and $copies slices of $slice_cells), at most $slvt_limit%"
  set total_lvt [expr {$lvt + $copies * $slice_lvt}]
  say "lvt share block: [format %.2f [expr {100.0 * $total_lvt / $total_cells}]]% of $total_cells cells are LVT"
}

# utilization
set core [$block getCoreArea]
set core_area [area $core]
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set utilization [expr {100.0 * $used / $core_area}]
say [format "area cells %.1f, taps %.1f, macros %.1f, core %.3f x %.3f = %.1f um2" \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [um [$core dx]] [um [$core dy]] $core_area]
if {$level eq "vaslui_slice"} {
  set needed [expr {100.0 * $used / $utilization_target}]
  set scale [expr {sqrt($needed / $core_area)}]
  set planned [expr {100.0 * [$plan eval {set target_utilization}]}]
  verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.2f%% of the core, %.0f%% within %.0f point (planned %.0f%%). %.0f%% needs a core of %.1f um2, %.2f x %.2f um at this aspect" \
      $utilization $utilization_target $utilization_tolerance $planned $utilization_target $needed \
      [expr {$scale * [um [$core dx]]}] [expr {$scale * [um [$core dy]]}]]
} else {
  say [format "utilization %.2f%% of the core, slices included (no limit at the top)" $utilization]
}

# channels
if {$level eq "vaslui"} {
  verdict slices [expr {[llength $slices] == 8}] "[llength $slices] block instances, the floorplan places 8"
  if {[llength $slices] == 0} {
    give_up "no block instances to measure channels between"
  }

  # a row is a run of slices whose y ranges overlap
  set by_y [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $slices]
  set rows {}
  set row {}
  set row_top 0
  foreach inst $by_y {
    set box [$inst getBBox]
    if {[llength $row] && [$box yMin] >= $row_top} {
      lappend rows $row
      set row {}
    }
    if {![llength $row]} {
      set row_top [$box yMax]
    }
    set row_top [expr {max($row_top, [$box yMax])}]
    lappend row $inst
  }
  lappend rows $row

  set widest -1e9
  set narrowest 1e9
  set edges {}
  set index 0
  foreach row $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    set gaps {}
    for {set i 1} {$i < [llength $row]} {incr i} {
      set left [lindex $row [expr {$i - 1}]]
      set right [lindex $row $i]
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      lappend gaps "[$left getName]-[$right getName] [format %.3f $gap]"
      set widest [expr {max($widest, $gap)}]
      set narrowest [expr {min($narrowest, $gap)}]
    }
    set west [um [expr {[[[lindex $row 0] getBBox] xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [[[lindex $row end] getBBox] xMax]}]]
    say [format "row %d: west edge %.3f, %s, east edge %.3f um" $index $west [join $gaps ", "] $east]
    lappend edges $west $east
    incr index
  }
  set bottom [um [expr {[tcl::mathfunc::min {*}[lmap inst [lindex $rows 0] {[$inst getBBox] yMin}]] - [$core yMin]}]]
  set top [um [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap inst [lindex $rows end] {[$inst getBBox] yMax}]]}]]
  say [format "south edge %.3f, north edge %.3f um (planned margin %s um less the %s um core margin)" \
    $bottom $top [$plan eval {set margin}] [$plan eval {set core_margin}]]
  lappend edges $bottom $top
  verdict edges [expr {[tcl::mathfunc::min {*}$edges] >= 0}] \
    [format "nearest slice edge %.3f um inside the core" [tcl::mathfunc::min {*}$edges]]
  for {set i 1} {$i < [llength $rows]} {incr i} {
    set low [tcl::mathfunc::max {*}[lmap inst [lindex $rows [expr {$i - 1}]] {[$inst getBBox] yMax}]]
    set high [tcl::mathfunc::min {*}[lmap inst [lindex $rows $i] {[$inst getBBox] yMin}]]
    say [format "spine between rows %d and %d: %.3f um (planned %s um)" [expr {$i - 1}] $i [um [expr {$high - $low}]] [$plan eval {set spine}]]
  }
  if {$widest == -1e9} {
    verdict channels 0 "no row holds two slices"
  } else {
    verdict channels [expr {$widest <= $channel_limit_um && $narrowest >= 0}] \
      [format "%d slices in %d rows, channels %.3f to %.3f um, at most %.1f (planned %s)" \
        [llength $slices] [llength $rows] $narrowest $widest $channel_limit_um [$plan eval {set channel}]]
  }
}

# routing layers
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
set usage {}
set high {}
set decoder [odb::dbWireDecoder]
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_RECT]
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_TECH_VIA} {
        dict incr layers [[[$decoder getTechVia] getTopLayer] getName]
      } elseif {$op == $::odb::dbWireDecoder_VIA} {
        dict incr layers [[[$decoder getVia] getTopLayer] getName]
      } elseif {$op in $path_ops} {
        dict incr layers [[$decoder getLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr layers [[$via getTopLayer] getName]
      } else {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $layers {
    dict incr usage $layer $count
    if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
      lappend high "[$net getName] on $layer"
    }
  }
}
set used_layers [lsort -command {apply {{a b} {
  expr {[[[[ord::get_db] getTech] findLayer $a] getRoutingLevel] - [[[[ord::get_db] getTech] findLayer $b] getRoutingLevel]}
}}} [dict keys $usage]]
if {![llength $used_layers]} {
  give_up "no signal wires in $odb_file"
}
say "signal nets $signal_nets, segments, vias and pins by layer: [join [lmap layer $used_layers {list $layer [dict get $usage $layer]}] {, }]"
verdict layers [expr {[llength $high] == 0}] \
  [string trim "highest signal layer [lindex $used_layers end], limit $layer_limit (planned [$plan eval {set top_layer}]), [llength $high] nets above it [lrange $high 0 4]"]

interp delete $plan
say "limits missed: $failures"
close $report
exit [expr {$failures > 0}]
