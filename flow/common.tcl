set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vts $::env(VT_LIST)
# the speed grade and its period, from the one source of the period
source constraints/grades.tcl
source flow/settings/$level.tcl
# a grade other than the standard one may change the level's settings
if {$grade ne "standard" && [file exists flow/settings/$grade/$level.tcl]} {
  source flow/settings/$grade/$level.tcl
}
source flow/checks.tcl

set_thread_count $::env(THREADS)

set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

proc read_libraries {} {
  global platform lib_dir vts corner
  set dates {INVBUF 220122 AO 211120 OA 211120 SIMPLE 211120}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach {group date} $dates {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_${corner}_nldm_220123.lib
  foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
    read_liberty $lib_dir/$macro.lib
  }
  foreach view $::env(BLOCK_VIEWS) {
    if {[file extension $view] eq ".lef"} {
      read_lef $view
    } else {
      read_liberty $view
    }
  }
}

proc read_constraints {{sdc ""}} {
  global platform
  set_dont_use $::env(DONT_USE)
  if {$sdc eq ""} {
    set sdc $::env(SDC)
  }
  check_sdc_clean $sdc
  source $platform/setRC.tcl
  # the platform's clock wire figure (51 ohm/um) is far above M5, which the
  # tree will use
  set_wire_rc -clock -layer M5
}

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc snap {value grid} {
  expr {round(floor($value / $grid + 1e-9)) * $grid}
}

proc block {} {
  ord::get_db_block
}

proc microns {dbu} {
  expr {double($dbu) / [[block] getDbUnitsPerMicron]}
}

proc dbu {um} {
  expr {round($um * [[block] getDbUnitsPerMicron])}
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}
