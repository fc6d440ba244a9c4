# filter RAM lanes
# each lane's two RAMs face one channel with their pins. The lane mux and the
# two clock gates are placed there before global placement, found from the
# RAMs' pins, and held there.
set lane_rams {}
foreach inst [macros] {
  if {[regexp $filter_ram_pattern [$inst getName] -> group lane]} {
    set lane_ram($group,$lane) $inst
    lappend lane_rams $inst
  }
}
if {[array size lane_ram] != 6} {
  fail "expected six filter RAMs for the lane channels, found [array size lane_ram]"
}

source flow/channel_place.tcl
find_fixed
set held {}
foreach lane {0 1 2} {
  set west $lane_ram(0,$lane)
  set east $lane_ram(1,$lane)
  lassign [channel_span $west $east] x0 x1
  set middle [expr {($x0 + $x1) / 2}]

  # clock gates beside the clock pins, group 0 on the west side
  foreach group {0 1} side [list $x0 $x1] {
    set ram $lane_ram($group,$lane)
    set gate [net_driver [[$ram findITerm clk] getNet]]
    if {$gate eq "" || ![string match $clock_gate_master [[$gate getMaster] getName]]} {
      fail "the clock of [$ram getName] does not come from a clock gate"
    }
    lassign [pin_centre $ram clk] pin_x pin_y
    place_in_channel $gate $side $pin_y $x0 $x1
    lappend held $gate
  }

  # lane mux, each cell level with the read data pins that it takes
  set mux_cells {}
  set west_sinks {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set net [[$west findITerm "rd_out\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict lappend west_sinks [[$iterm getInst] getName] $bit
    }
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    set net [[$east findITerm "rd_out\[$bit\]"] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $west_sinks $name] && [string match $lane_mux_pattern $name] && $name ni $mux_cells} {
        lappend mux_cells $name
        lassign [pin_centre $east "rd_out\[$bit\]"] pin_x pin_y
        place_in_channel $inst $middle $pin_y $x0 $x1
        lappend held $inst
      }
    }
  }
  if {[llength $mux_cells] < $lane_mux_min_cells} {
    fail "lane $lane has [llength $mux_cells] mux cells, fewer than $lane_mux_min_cells"
  }
  puts "lane $lane: [llength $mux_cells] mux cells and two clock gates in the channel from [format %.2f [microns $x0]] to [format %.2f [microns $x1]] um"
}
