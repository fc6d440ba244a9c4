# spare cell groups, placed after global placement
# each group is a row of cells at an anchor that a query finds: the centres
# of clusters of the cells that the settings name, or of all cells for the
# groups spread over the core. Inputs go to the group's two tie cells, and
# outputs stay open.

proc spare_anchors {points count} {
  # k-means from evenly spaced points of the sorted list, so the result
  # repeats from run to run
  set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
  set total [llength $points]
  if {$total < $count} {
    fail "spare placement: $total cells for $count groups"
  }
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $points [expr {int(($index + 0.5) * $total / $count)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    for {set index 0} {$index < $count} {incr index} {
      set sum_x($index) 0.0
      set sum_y($index) 0.0
      set members($index) 0
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set sum_x($best) [expr {$sum_x($best) + $x}]
      set sum_y($best) [expr {$sum_y($best) + $y}]
      incr members($best)
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      if {$members($index) == 0} {
        lappend moved [lindex $centres $index]
      } else {
        lappend moved [list [expr {round($sum_x($index) / $members($index))}] \
          [expr {round($sum_y($index) / $members($index))}]]
      }
    }
    set centres $moved
  }
  return $centres
}

set spare_vt [dict get {RVT R LVT L SLVT SL} [lindex $vts 0]]
set spare_tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$spare_vt]

# anchors
set port_registers {}
foreach cell [get_fanout -from [all_inputs] -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
set anchors {}
foreach {query count} $spare_focus {
  set points {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    if {$query eq "ports" ? [dict exists $port_registers $name] : [string match $query $name]} {
      lappend points [$inst getLocation]
    }
  }
  lappend anchors {*}[spare_anchors $points $count]
}

# groups
set core [[block] getCoreArea]
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set group 0
foreach anchor $anchors {
  set name [format spare_%02d $group]
  lassign $anchor x y
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  set ties {}
  foreach side {0 1} {
    set tie [odb::dbInst_create [block] $spare_tie ${name}_tie$side]
    set net [odb::dbNet_create [block] ${name}_low$side]
    [$tie findITerm L] connect $net
    lappend ties $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
  }
  set inputs 0
  set index 0
  foreach stem $spare_cells {
    set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      fail "spare cell $stem has no master of threshold $spare_vt"
    }
    set inst [odb::dbInst_create [block] $master [format %s_%02d $name $index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
        $iterm connect [lindex $ties [expr {$inputs % 2}]]
        incr inputs
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set x [expr {$x + [$master getWidth]}]
    incr index
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect
puts "spare groups: $group of [llength $spare_cells] cells each"
