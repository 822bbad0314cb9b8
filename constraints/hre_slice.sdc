# Slice constraints

source /opt/signoff/sdc.tcl

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "hre_slice.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
  func {
    set core_period 941.18
    set test_value 0
  }
  shift {
    set core_period 10000.0
    set test_value 1
  }
  default {
    error "hre_slice.sdc: unknown mode $mode"
  }
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# Hold the scan enable at the mode's value: 0 selects the functional data and opens the clock gates by
# their enables, 1 shifts the chains and opens every gate.
set_case_analysis $test_value [get_ports scan_en]
# Hold test_mode with the scan enable, as the tester does in each mode.
set_case_analysis $test_value [get_ports test_mode]

# Port environment
# Leave the driver out while a timing model is written, because write_timing_model would add its delay
# to every arc of the model.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every stream, management, tx_tready and reset input is captured by a flop at its pin, and every such
# output leaves a flop. The spine stage that faces the slice launches or captures them, and the route
# across the spine with that stage takes 60% of the period, so the outside of each slice port is given
# 60% and the slice side the other 40%. The scan and test ports are held to the same rule.
set outside [at_mean_arrival clk_core]
set budget [expr {0.6 * $core_period}]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Derate the SRAMs by 10%, because their Liberty is a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x256}]

# Design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
