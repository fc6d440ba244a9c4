lassign $argv level out_dir sdc file_list
set blackboxes [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts $::env(SYNTH_VT)

set_thread_count $::env(THREADS)

# slow corner libraries, flops from the first vt only
foreach vt $vts {
  set tag [string map {VT {}} $vt]
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# scan flops go in at layout
set_dont_use [concat $::env(DONT_USE) SDF*]

# signoff's rtl check pairs registers by name with the source, so none may be
# dropped, joined or stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_keep_hierarchy -all -across

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $handle
set read_args [list -top $level]
foreach box $blackboxes {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args {*}$sources

read_sdc -read_dir $::env(SDC_DIR) $sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_cell_usage > $out_dir/synth_modules.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/$level.v
