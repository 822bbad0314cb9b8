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
# In func, hold the scan enable at 0, which selects the functional data and opens the clock gates by
# their enables. In shift it is left free and timed as an input below, so that its tree to every scan
# flop's SE pin and every clock gate's TE pin is timed and the capture paths are timed as well.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold test_mode at the mode's value, as the tester does in each mode.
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
# In shift the scan enable is left out here and given its own budget below.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$mode eq "shift" && [get_name $port] eq "scan_en"} continue
  lappend data_inputs $port
}
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
# Scan enable budget in shift
# The scan enable has no register on either side. The tester changes it with the shift clock and the
# top carries it from its pin to the four slices through buffers only, so the outside takes 80% of the
# shift period (8.0 ns) and the slice's own tree to every SE and TE pin the other 20% (2.0 ns).
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max [expr {0.8 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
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
