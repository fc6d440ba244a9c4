source flow/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints

# outline
set rows  [expr {round($core_height / 0.27)}]
set sites [expr {round($core_width / 0.054)}]
initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set width [microns [$core dx]]
set core_top [microns [$core yMax]]
set die_width [microns [[[block] getDieArea] dx]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by name
foreach inst [macros] {
  set name [$inst getName]
  if {[regexp {u_coef_g([01])_l([0-2])\.} $name -> group lane]} {
    set ram($group,$lane) $name
  } elseif {[regexp {u_lb([0-3])\.} $name -> bank]} {
    set lb($bank) $name
  } else {
    fail "macro $name is not part of the slice plan"
  }
}
if {[array size ram] != 6 || [array size lb] != 4} {
  fail "expected six filter RAMs and four line buffers, found [array size ram] and [array size lb]"
}
set ram_master [[[block] findInst $ram(0,0)] getMaster]
set ram_width  [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set lb_master [[[block] findInst $lb(0)] getMaster]
set lb_width  [microns [$lb_master getWidth]]
set lb_height [microns [$lb_master getHeight]]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# filter RAMs, lane pairs along the north edge, centred
set x 0.0
foreach lane {0 1 2} {
  set ram_x(0,$lane) [snap_up $x $macro_grid_x]
  set x [expr {$ram_x(0,$lane) + $ram_width + $ram_pair_channel}]
  set ram_x(1,$lane) [snap_up $x $macro_grid_x]
  set x [expr {$ram_x(1,$lane) + $ram_width + $ram_pair_gap}]
}
set ram_span [expr {$ram_x(1,2) + $ram_width}]
if {$ram_span > $width} {
  fail "the lane pairs need [format %.3f $ram_span] um, the core is $width um wide"
}
set ram_shift [snap [expr {$core_x0 + ($width - $ram_span) / 2}] $macro_grid_x]
set ram_y [snap [expr {$core_top - $ram_height}] $macro_grid_y]
foreach lane {0 1 2} {
  place_macro -macro_name $ram(0,$lane) -location "[expr {$ram_x(0,$lane) + $ram_shift}] $ram_y" -orientation MY -exact
  place_macro -macro_name $ram(1,$lane) -location "[expr {$ram_x(1,$lane) + $ram_shift}] $ram_y" -orientation R0 -exact
}

# line buffers, two facing pairs from the west edge above the port band
set lb_y [snap_up [expr {$core_y0 + $lb_band}] $macro_grid_y]
set x $core_x0
foreach pair {0 1} {
  set even [expr {2 * $pair}]
  set odd [expr {2 * $pair + 1}]
  set lb_x($even) [snap_up $x $macro_grid_x]
  set x [expr {$lb_x($even) + $lb_width + $lb_pair_channel}]
  set lb_x($odd) [snap_up $x $macro_grid_x]
  set x [expr {$lb_x($odd) + $lb_width + $lb_pair_gap}]
  place_macro -macro_name $lb($even) -location "$lb_x($even) $lb_y" -orientation MY -exact
  place_macro -macro_name $lb($odd) -location "$lb_x($odd) $lb_y" -orientation R0 -exact
}
if {$lb_x(3) + $lb_width > $die_width / 2} {
  fail "the line buffers reach past the middle of the slice"
}
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}
check_macros $macro_orients

# keep-outs
# rows stop short of every macro, which keeps each pin edge free for the M4
# pin escape and leaves no rows between pairs that stand back to back. The
# bank channels are half filled at most, because every macro pin of the pair
# is routed through them. The endcaps at the row ends stay outside
# these blockages, or the placement check rejects them.
set endcap [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
proc channel {west_pins east_pins y0 y1 args} {
  global core_x0 halo_rows endcap channel_density
  set x0 [expr {$core_x0 + [snap_up [expr {$west_pins + $halo_rows - $core_x0}] 0.054] + $endcap}]
  set x1 [expr {$core_x0 + [snap [expr {$east_pins - $halo_rows - $core_x0}] 0.054] - $endcap}]
  create_blockage -region "$x0 $y0 $x1 $y1" {*}$args
}

# the lane channels hold the lane mux and the RAMs' clock gates, placed at
# placement and held there, and the legalizer may use what they leave
foreach lane {0 1 2} {
  channel [expr {$ram_x(0,$lane) + $ram_shift + $ram_width}] [expr {$ram_x(1,$lane) + $ram_shift}] $ram_y $core_top -soft
}
foreach pair {0 1} {
  channel [expr {$lb_x([expr {2 * $pair}]) + $lb_width}] $lb_x([expr {2 * $pair + 1}]) $lb_y [expr {$lb_y + $lb_height}] -max_density $channel_density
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

# groups run outwards from the clock pin, bits in ascending order west to east
proc place_row {groups start direction} {
  global pin_layer pin_pitch group_gap
  set x $start
  if {$direction < 0} {
    set groups [lreverse $groups]
  }
  foreach group $groups {
    set bits {}
    foreach port $group {
      lappend bits {*}[port_bits $port]
    }
    if {$direction < 0} {
      set bits [lreverse $bits]
    }
    foreach bit $bits {
      place_pin -pin_name $bit -layer $pin_layer -location "$x 0" -force_to_die_boundary
      set x [expr {$x + $direction * $pin_pitch}]
    }
    set x [expr {$x + $direction * $group_gap}]
  }
}

set clock_x [expr {0.009 + 0.036 * round(($die_width / 2 - 0.009) / 0.036)}]
place_pin -pin_name $clock_pin -layer $pin_layer -location "$clock_x 0" -force_to_die_boundary
place_row $pins_west [expr {$clock_x - $group_gap}] -1
place_row $pins_east [expr {$clock_x + $group_gap}] 1

save_stage floorplan
