source flow/common.tcl

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump columns and rows
set bumps [open floorplan/bumps.csv]
gets $bumps
set bump_x {}
set bump_y {}
set bump_list {}
while {[gets $bumps line] >= 0} {
  lassign [split $line ,] name net x y pad
  lappend bump_list [list $name $net $x $y $pad]
  if {$x ni $bump_x} {
    lappend bump_x $x
  }
  if {$y ni $bump_y} {
    lappend bump_y $y
  }
}
close $bumps

# a pair of M8 and M9 straps is centred on every bump row and column, so
# each pad lies over straps of its own net
set mesh_width 1.6
set mesh_spacing 1.0
set m9_offset [expr {fmod([lindex $bump_x 0] - $mesh_spacing / 2 - $mesh_width - $core_margin, $pdn_m9_pitch)}]
set m8_offset [expr {fmod([lindex $bump_y 0] - $mesh_spacing / 2 - $mesh_width - $core_margin, $pdn_m8_pitch)}]

# spine grid, as in the slice
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset 1.356
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset 1.44

# straps above the slices
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $pdn_m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $pdn_m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cuts between M6 and M7 and between M8 and M9 stand closer
# than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each slice takes its supply on its own M6 straps from the M7 straps above
define_pdn_grid -name slices -macro -cells vaslui_slice -orient {R0 MX} \
  -halo "$halo_grid $halo_grid $halo_grid $halo_grid" -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supplies
check_bumps $bump_list
save_stage pdn
