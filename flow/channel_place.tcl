# placement of single cells in a channel between macros
# a cell goes into the row nearest its place that has room within the
# channel, at the free site nearest its place, and is held there. The
# channels' partial blockages keep the legalizer from putting cells there, so
# held cells stay, and are not resized.
proc pin_centre {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
proc find_fixed {} {
  global fixed_boxes
  set fixed_boxes {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER FIXED}} {
      set cell [$inst getBBox]
      lappend fixed_boxes [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
  }
}
proc occupied_in {row} {
  global fixed_boxes
  set box [$row getBBox]
  set spans {}
  foreach cell $fixed_boxes {
    lassign $cell x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
      continue
    }
    lappend spans [list $x0 $x1]
  }
  return $spans
}

proc place_in_channel {inst x y x0 x1} {
  global site_width row_spans
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    if {![info exists row_spans($row)]} {
      set row_spans($row) [occupied_in $row]
    }
    set low [expr {max($x0, [$box xMin])}]
    set high [expr {min($x1, [$box xMax]) - $width}]
    set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$start + $sign * $step * $site_width}]
        if {$left < $low || $left > $high} {
          continue
        }
        set free 1
        foreach span $row_spans($row) {
          if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          $inst setOrient [$row getOrient]
          $inst setLocation $left [$box yMin]
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          lappend row_spans($row) [list $left [expr {$left + $width}]]
          return
        }
      }
    }
  }
  fail "no free site in the lane channel for [$inst getName]"
}

# channel rows clear of the macro halos and the endcaps
proc channel_span {west east} {
  global halo_rows tap_cell
  set endcap [[[ord::get_db] findMaster $tap_cell] getWidth]
  list [expr {[[$west getBBox] xMax] + [dbu $halo_rows] + $endcap}] [expr {[[$east getBBox] xMin] - [dbu $halo_rows] - $endcap}]
}
