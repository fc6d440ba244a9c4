proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set part [setting MODEL_PART netlist]
set out [setting MODEL_OUT build/model_check]
set level $::env(LEVEL)
set ::env(BUILD_DIR) $out
source flow/common.tcl
file mkdir $out

foreach file $::env(MODEL_INPUTS) {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no input $file"
  }
}

# slack of every port, setup and hold
proc write_slacks {file} {
  set channel [open $file w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    puts $channel "$name [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $channel
}

set ::clock_tree_built 1
if {$part eq "netlist"} {
  # the routed netlist with its own parasitics and the constraints that the
  # model was written from
  read_libraries
  read_verilog $::env(MODEL_NETLIST)
  link_design $level
  read_spef $::env(MODEL_SPEF)

  # a model holds no clock tree to share with the reference pin, so its arcs
  # are compared without the reconvergence credit
  set ::sta_crpr_enabled 0
  report_tns
  read_constraints $::env(MODEL_SDC)
  write_sdc -no_timestamp $out/ports.sdc

  # clock arrival at each reference pin of the port budgets
  set channel [open $out/ports.sdc]
  set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $channel]]]
  close $channel
  set channel [open $out/references.txt w]
  foreach option $pins {
    regexp {\{([^\}]*)\}} $option -> name
    set pin [get_pins $name]
    puts $channel "$name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  close $channel
  write_slacks $out/netlist_slacks.txt
} else {
  # the model as a black box in a wrapper of the level's ports
  read_liberty $::env(MODEL_LIBERTY)
  read_verilog $out/wrapper.v
  link_design ${level}_wrapper
  check_sdc_clean $out/model_ports.sdc
  write_slacks $out/model_slacks.txt
}
