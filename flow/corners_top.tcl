source flow/corners.tcl

# the slice's abstract, with its Liberty view at each corner
proc load_top_corners {stage corners} {
  global build_dir
  read_corner_libraries $corners
  set views [file dirname [lindex $::env(BLOCK_VIEWS) 0]]
  read_lef $views/vaslui_slice.lef
  foreach corner $corners {
    read_liberty -corner $corner $views/vaslui_slice_[string tolower $corner].lib
  }
  read_db $build_dir/$stage.odb
  report_tns
  read_constraints
}
