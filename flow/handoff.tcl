source flow/common.tcl

# the routed level with its tree, extracted, and its constraints resolved for
# one mode, as the integrator reads them
set ::clock_tree_built 1
if {$::env(BLOCK_VIEWS) eq ""} {
  load_stage final
} else {
  source flow/corners_top.tcl
  load_top_corners final $corner
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set handoff $build_dir/handoff
file mkdir $handoff
set mode $::env(SDC_MODE)
write_sdc -no_timestamp $handoff/${level}_$mode.sdc
if {$mode eq "func"} {
  write_spef $handoff/$level.spef
  write_verilog $handoff/$level.v
}
