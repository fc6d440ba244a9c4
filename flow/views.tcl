source flow/common.tcl

# write_timing_model counts the clock port's driving cell into every arc, so
# the views come from a copy of the constraints without driving cells
set views $build_dir/views
set source [open $::env(SDC)]
set copy [open $views/views.sdc w]
# the copy still finds the grade table beside the original
set sdc_dir [file dirname [file normalize $::env(SDC)]]
foreach line [split [read $source] \n] {
  set line [string map [list {[file dirname [file normalize [info script]]]} $sdc_dir] $line]
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  # the top's sign-off reads these views in every mode, so scan_en is left
  # free and keeps its arcs, which a case analysis would drop
  if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
    continue
  }
  puts $copy $line
}
close $source
close $copy

# the routed slice with its tree, timed on extracted wires
set ::clock_tree_built 1
read_libraries
read_db $build_dir/final.odb
read_constraints $views/views.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set corner_name [string tolower $corner]
if {$corner eq "SS"} {
  # every layer the slice uses is closed over its outline, pins aside
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner_name -cell_name $level $views/${level}_$corner_name.lib
