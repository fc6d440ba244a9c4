source flow/common.tcl

# the output clamp's paths, from out_pix to the phase and quad registers, on
# one layout at one corner
set ::clock_tree_built 1
read_libraries
read_db $::env(CLAMP_ODB)
read_constraints
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set out [open $::env(CLAMP_OUT) w]
puts $out "bit\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint"
set ends [get_pins -hierarchical {u_quad_out.early*/D u_quad_out.quad_data*/D}]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set starts [get_pins -hierarchical "u_mac_tree.out_pix\\\[$bit\\\]*/CLK"]
  set row $bit
  foreach delay {max min} {
    set paths [find_timing_paths -from $starts -to $ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      fail "no $delay path from out_pix\[$bit\] to the registers of u_quad_out"
    }
    set path [lindex $paths 0]
    append row "\t[format %.1f [get_property $path slack]]"
    append row "\t[get_full_name [get_property $path endpoint]]"
  }
  puts $out $row
}
close $out
