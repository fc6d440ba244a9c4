# slow and fast corners in one session, for repair after the tree
# the macros have a single view, which every corner reads
proc read_corner_libraries {corners} {
  global platform lib_dir vts
  set dates {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120}
  define_corners {*}$corners
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
  }
  foreach corner $corners {
    foreach vt $vts {
      foreach {group date} $dates {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
      }
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_${corner}_nldm_220123.lib
    foreach macro $::env(MACROS) {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

proc load_corners {stage corners} {
  global build_dir
  read_corner_libraries $corners
  read_db $build_dir/$stage.odb
  # the fast libraries' extra xor arcs are reported when the timing graph is
  # built, so it is built before the constraint check reads the messages
  report_tns
  read_constraints
}

# the constraints hold scan_en constant, and the timer then gives its tree no
# slew, so repair passes over weak buffers there (206 ps at SS in sign-off's
# timer against the 200 ps limit). Its tree is repaired with the case
# analysis lifted.
proc repair_scan_enable {} {
  global scan_enable
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  read_constraints
}
