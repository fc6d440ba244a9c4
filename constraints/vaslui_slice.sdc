# mode
set sdc_mode func
if {[info exists ::env(SDC_MODE)] && $::env(SDC_MODE) ne ""} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift bist}} {
  error "SDC_MODE is $sdc_mode, not func, shift or bist"
}

# speed grade
# the period of clk comes from the grade's entry in grades.tcl beside this file
source [file join [file dirname [file normalize [info script]]] grades.tcl]

# core clock
# in shift mode the top's clock mux passes tck to this port
if {$sdc_mode eq "shift"} {
  set core_clock tck
  set period 10000
} else {
  set core_clock clk
  set period $grade_period
}
create_clock -name $core_clock -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks $core_clock]
set_clock_uncertainty -hold 8 [get_clocks $core_clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks $core_clock]
}

# mode pins
if {$sdc_mode eq "shift"} {
  # chains shift, and every clock gate is held open by its test enable
  set_case_analysis 1 [get_ports scan_en]
} else {
  # scan muxes pass D, and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "bist"} {
  # u_mbist.running is bist_sel of every ram wrapper, so at 1 only the march paths reach the macros.
  # func leaves it free and times both sides of each mux. the flop keeps its true value, so QN is 0.
  set_case_analysis 0 [get_pins {u_mbist.running*/QN}]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the srams have only a typical view, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# slew limit
set_max_transition 200 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# a flop drives and captures every port on the far side too, so 40% of the period lies outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set budget [expr {0.4 * $period}]

set inputs [get_ports {
  rst_n
  pix_valid pix_slot* pix_col* pix_wide pix_data*
  row_valid row_slots* row_count* row_first
  quad_free
  cfg_valid cfg_sel* cfg_addr* cfg_data*
  hold flush
  bist_start
  scan_in
}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [get_ports {
  pix_ready
  row_taken row_done
  quad_valid quad_data* quad_sof quad_eol
  idle
  bist_done bist_fail*
  scan_out
}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
