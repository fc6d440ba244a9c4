# mode
set sdc_mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift bist}} {
  error "SDC_MODE is $sdc_mode, not func, shift or bist"
}

# speed grade
# the period of clk comes from the grade's entry in grades.tcl beside this
# file, and every delay below that follows from it is derived here
source [file join [file dirname [file normalize [info script]]] grades.tcl]
set period $grade_period
# the slice port budget, 40% of the period, on the scan ports' whole picoseconds
set slice_budget [expr {round(0.4 * $period)}]

# clocks
# in shift mode clk_mux passes tck to the whole core and clk is not created
if {$sdc_mode ne "shift"} {
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
}
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode pins
if {$sdc_mode eq "shift"} {
  # clk_mux passes tck to the core
  set_case_analysis 1 [get_ports test_mode]
  # clk_mux ignores clk while test_mode is 1, so its dead input is held out of the timing
  set_case_analysis 0 [get_ports clk]
  # chains shift, and every clock gate is held open by its test enable
  set_case_analysis 1 [get_ports scan_en]
} else {
  # clk_mux passes clk to the core, and tck reaches only the tap
  set_case_analysis 0 [get_ports test_mode]
  # scan muxes pass D, and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# slew limit
set_max_transition 200 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

set front_in [get_ports {in_valid in_type* in_data*}]
set front_out [get_ports in_ready]
set back_in [get_ports out_ready]
set back_out [get_ports {out_valid out_data* out_sof out_eol}]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]

if {$sdc_mode eq "shift"} {
  # every port register runs on tck while the chains shift, so every port takes the test budget
  set inputs [concat $front_in $back_in $scan_in]
  set outputs [concat $front_out $back_out $scan_out]
  set_input_delay {*}$test -max 4000 $inputs
  set_input_delay {*}$test -min 0 $inputs
  set_output_delay {*}$test -max 4000 $outputs
  set_output_delay {*}$test -min 0 $outputs
} else {
  set core [at_mean_arrival clk]

  # front end stream
  set_input_delay {*}$core -max 470 $front_in
  set_input_delay {*}$core -min 0 $front_in
  set_output_delay {*}$core -max 470 $front_out
  set_output_delay {*}$core -min 0 $front_out

  # write-back stream
  set_input_delay {*}$core -max 380 $back_in
  set_input_delay {*}$core -min 0 $back_in
  set_output_delay {*}$core -max 380 $back_out
  set_output_delay {*}$core -min 0 $back_out

  # scan ports
  # they join the slices' chains directly, so they take the slice port budget
  set_input_delay {*}$core -max $slice_budget $scan_in
  set_input_delay {*}$core -min 0 $scan_in
  set_output_delay {*}$core -max $slice_budget $scan_out
  set_output_delay {*}$core -min 0 $scan_out

  # scan_out is read only while the chains shift on tck; in func and bist it shows the last chain flop of each
  # slice, which no receiver samples, so its paths from clk are not timed. shift mode times them against tck.
  set_false_path -to $scan_out
}

# test access port
# tdo leaves on the falling edge of tck and is sampled on the rising one
set_input_delay {*}$test -max 4000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 4000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# asynchronous inputs
# rst_n reaches only the first stage of u_clk_rst.u_sync_reset, so it is bounded to one clk period without hold
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# a zero input delay gives the synchronizer's first stage a launching clock, so the bound above is timed there
if {$sdc_mode eq "shift"} {
  set_input_delay 0 -clock [get_clocks tck] [get_ports rst_n]
} else {
  set_input_delay 0 -clock [get_clocks clk] [get_ports rst_n]
}

# trst_n clears the tap flops, and tms is high while it is released, so test-logic-reset holds on either side of any edge
set_max_delay $period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# in shift mode the bist request synchronizer runs on tck, as the tap does. its stages are on no chain, and its
# only readers are scan flops of u_row_seq, which take their scan inputs while scan_en is 1, so nothing that it
# captures during shift is used; its first stage keeps its setup bound but needs no hold check in this mode
if {$sdc_mode eq "shift"} {
  set_false_path -hold -to [get_pins {u_row_seq.u_request_sync.stage1*/D}]
}

# crossings
# the clocks meet only at the tap. the bist request enters clk through the two stages of u_row_seq.u_request_sync,
# done leaves through u_tap.u_done_sync and each error flag through its own pair in u_tap.g_error_sync. the fail
# bits are held from the cycle done rises until the next start, and u_tap.fail_tck loads them once, while the
# synchronized done is 1 and its own done is 0. each such path is bounded to one clk period and has no hold check.
if {$sdc_mode ne "shift"} {
  # tck to clk, the bist request alone
  set_max_delay $period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

  # clk to tck, done, the fail bits and the error flags
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
