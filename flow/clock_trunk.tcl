proc clock_buffer {cell name loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_clk]
  if {$inst eq "" || $inst eq "NULL"} {
    fail "no clock buffer $name at $x $y"
  }
  set inst [[block] findInst [get_full_name $inst]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [block]

# root at the clock mux
set clock_port [$block findBTerm $clock_pin]
if {$clock_port eq "NULL"} {
  fail "no clock port $clock_pin"
}
set port_loads [[$clock_port getNet] getITerms]
if {[llength $port_loads] != 1} {
  fail "clock port $clock_pin drives [llength $port_loads] pins, not the clock mux alone"
}
set clock_mux [[lindex $port_loads 0] getInst]
set clock_root ""
foreach iterm [$clock_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set clock_root [$iterm getNet]
  }
}
if {$clock_root eq "" || $clock_root eq "NULL"} {
  fail "clock mux [$clock_mux getName] drives no net"
}
set root_x [microns [[$clock_mux getBBox] xMax]]

# sinks
set slice_pins {}
set spine_pins {}
foreach iterm [$clock_root getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend spine_pins $iterm
  }
}
if {[llength $slice_pins] == 0 || [llength $spine_pins] == 0} {
  fail "clock mux [$clock_mux getName] drives [llength $slice_pins] slice and [llength $spine_pins] spine clock pins"
}

# slice columns
# the lower row is mirrored, so each column's two clock pins share an x
set columns {}
set column_x {}
set y_sum 0.0
foreach iterm $slice_pins {
  lassign [pin_center $iterm] x y
  set key [expr {round($x)}]
  dict lappend columns $key [pin_name $iterm]
  dict set column_x $key $x
  set y_sum [expr {$y_sum + $y}]
}
set spine_y [expr {$y_sum / [llength $slice_pins]}]
set column_keys [lsort -integer [dict keys $columns]]
set count [llength $column_keys]
if {$count < 2 || ($count & ($count - 1))} {
  fail "the slices stand in $count columns, which an H-tree cannot halve down to one"
}

# h-tree
# every node has one buffer for each branch, so a split costs no stage that
# drives both branches at once
set clock_trunk_cells {}
set nodes {}
foreach key $column_keys {
  set x [dict get $column_x $key]
  set inputs {}
  foreach pin [dict get $columns $key] {
    set inst [clock_buffer $cts_htree_buffer clock_htree_0_[llength $nodes]_[llength $inputs] [list $pin] $x $spine_y]
    lappend clock_trunk_cells $inst
    lappend inputs [pin_name [$inst findITerm A]]
  }
  lappend nodes [list $x $inputs]
}
set node_levels [list $nodes]
set level 0
while {[llength $nodes] > 1} {
  incr level
  set upper {}
  foreach {left right} $nodes {
    set x [expr {([lindex $left 0] + [lindex $right 0]) / 2.0}]
    set inputs {}
    foreach child [list $left $right] {
      set inst [clock_buffer $cts_htree_buffer clock_htree_${level}_[llength $upper]_[llength $inputs] [lindex $child 1] $x $spine_y]
      lappend clock_trunk_cells $inst
      lappend inputs [pin_name [$inst findITerm A]]
    }
    lappend upper [list $x $inputs]
  }
  set nodes $upper
  lappend node_levels $nodes
}
lassign [lindex $nodes 0] centre_x centre_inputs
puts "clock trunk: $count columns, H-tree root at [format %.3f $centre_x] um, die centre at [format %.3f [expr {[microns [[$block getDieArea] xMax]] / 2.0}]] um, spine middle at [format %.3f $spine_y] um"

# trunk
if {$centre_x <= $root_x} {
  fail "clock mux [$clock_mux getName] lies east of the H-tree root at [format %.3f $centre_x] um"
}
set stages [expr {int(ceil(($centre_x - $root_x) / $cts_trunk_spacing))}]
set step [expr {($centre_x - $root_x) / $stages}]
set loads $centre_inputs
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set inst [clock_buffer $cts_trunk_buffer clock_trunk_$stage $loads [expr {$root_x + $stage * $step}] $spine_y]
  lappend clock_trunk_cells $inst
  set loads [list [pin_name [$inst findITerm A]]]
}

# spine taps
# the spine flops and clock gates of each half hang from the first split of
# the H-tree, and the builder grows their tree from the tap. A small buffer
# takes the tap's input off the branch, which also drives slices.
set spine_taps {}
foreach node [lindex $node_levels end-1] {
  lassign $node x inputs
  set name clock_spine_[llength $spine_taps]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cts_spine_buffer] $name]
  set tap_net [odb::dbNet_create $block ${name}_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$block findITerm [lindex $inputs 0]] getNet]
  [$tap findITerm Y] connect $tap_net
  foreach supply {VDD VSS} {
    [$tap findITerm $supply] connect [$block findNet $supply]
  }
  $tap setLocation [dbu $x] [dbu $spine_y]
  $tap setPlacementStatus PLACED
  lappend clock_trunk_cells [clock_buffer $cts_spine_input_buffer ${name}_input [list $name/A] $x $spine_y]
  lappend spine_taps [list $x $tap $tap_net]
}
foreach iterm $spine_pins {
  set x [lindex [pin_center $iterm] 0]
  set nearest [lindex $spine_taps 0]
  foreach tap $spine_taps {
    if {abs($x - [lindex $tap 0]) < abs($x - [lindex $nearest 0])} {
      set nearest $tap
    }
  }
  $iterm disconnect
  $iterm connect [lindex $nearest 2]
}

# every slice pin behind a leaf, and the mux left with the trunk alone
if {[llength [$clock_root getITerms]] != 2} {
  fail "clock root [$clock_root getName] still has [llength [$clock_root getITerms]] pins"
}
foreach iterm $slice_pins {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_htree_0_* [[$driver getInst] getName]]} {
    fail "slice clock pin [pin_name $iterm] is not driven by a leaf of the H-tree"
  }
}

set clock_trunk_nets [list [[$clock_port getNet] getName] [$clock_root getName]]
foreach inst $clock_trunk_cells {
  lappend clock_trunk_nets [[[$inst findITerm Y] getNet] getName]
}
