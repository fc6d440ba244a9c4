source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# outline
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices
set slice_master [[ord::get_db] findMaster vaslui_slice]
set width [microns [$slice_master getWidth]]
set height [microns [$slice_master getHeight]]
if {abs($width - $slice_width) > 0.001 || abs($height - $slice_height) > 0.001} {
  fail "the slice abstract is $width x $height um, the settings plan $slice_width x $slice_height"
}
set lower_y [snap [expr {($die_height - 2 * $height - $spine) / 2}] $slice_grid_y]
set upper_y [expr {ceil(($lower_y + $height + $spine) / $slice_grid_y - 1e-9) * $slice_grid_y}]
if {$lower_y < $margin || $upper_y + $height > $die_height - $margin + 0.5} {
  fail "two rows of slices and the spine do not fit in $die_height um"
}
set previous_right {}
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$margin + $column * ($width + $channel)}] $slice_grid_x]
  if {$previous_right ne {} && $x - $previous_right > $channel_limit} {
    fail "channel of [expr {$x - $previous_right}] um before column $column"
  }
  set previous_right [expr {$x + $width}]
  place_macro -macro_name u_slice[expr {2 * $column}] -location "$x $upper_y" -orientation R0 -exact
  place_macro -macro_name u_slice[expr {2 * $column + 1}] -location "$x $lower_y" -orientation MX -exact
}
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros $macro_orients
set spine_y0 [expr {$lower_y + $height}]
set spine_y1 $upper_y

# keep-outs
# the channels between slices take repeaters that repair places, not spine
# logic, so they are closed to global placement alone
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[snap [expr {$margin + $column * ($width + $channel)}] $slice_grid_x] + $width + $halo_rows}]
  set right [expr {[snap [expr {$margin + ($column + 1) * ($width + $channel)}] $slice_grid_x] - $halo_rows}]
  create_blockage -region "$left $core_margin $right $spine_y0" -soft
  create_blockage -region "$left $spine_y1 $right [expr {$die_height - $core_margin}]" -soft
}

# taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_rows -halo_width_y $halo_rows

# pins
proc port_bits {port} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $port} {
      return [list $name]
    }
    if {[regexp "^${port}\\\[(\\d+)\\\]\$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {$bits eq {}} {
    fail "port $port is not in the netlist"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# groups run away from the start, bits in ascending order along the direction
proc place_column {groups edge_x start direction pitch} {
  global pin_layer group_gap
  set y $start
  foreach group $groups {
    foreach port $group {
      foreach bit [port_bits $port] {
        place_pin -pin_name $bit -layer $pin_layer -location "$edge_x $y" -force_to_die_boundary
        set y [expr {$y + $direction * $pitch}]
      }
    }
    set y [expr {$y + $direction * $group_gap}]
  }
}

set track [expr {0.012 + 0.048 * round((($spine_y0 + $spine_y1) / 2 - 0.012) / 0.048)}]
place_pin -pin_name $clock_pin -layer $pin_layer -location "0 $track" -force_to_die_boundary
place_column $pins_west_above 0 [expr {$track + $group_gap}] 1 $pin_pitch_west
place_column $pins_west_below 0 [expr {$track - $group_gap}] -1 $pin_pitch_west
set east_bits 0
foreach group $pins_east {
  foreach port $group {
    incr east_bits [llength [port_bits $port]]
  }
}
set east_start [expr {$track - ($east_bits * $pin_pitch_east) / 2}]
place_column $pins_east $die_width $east_start 1 $pin_pitch_east

# spine guides
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach guide $spine_guides {
  lassign $guide name x0 x1 inset members exceptions
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu [expr {$spine_y0 + $inset}]] [dbu $x1] [dbu [expr {$spine_y1 - $inset}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst [[block] getInsts] {
    set inst_name [$inst getName]
    if {[matches $inst_name $members] && ![matches $inst_name $exceptions]} {
      $group addInst $inst
    }
  }
  if {[llength [$group getInsts]] == 0} {
    fail "spine guide $name holds no cells"
  }
  puts "spine guide $name: [llength [$group getInsts]] cells, x $x0 to $x1 um, inset $inset um"
}

save_stage floorplan
