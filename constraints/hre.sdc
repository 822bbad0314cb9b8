# Top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  error "hre.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
  func {
    set core_period 941.18
    set reg_period 5000.0
    set test_value 0
  }
  shift {
    set core_period 10000.0
    set reg_period 10000.0
    set test_value 1
  }
  default {
    error "hre.sdc: unknown mode $mode"
  }
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Register clock
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Test controls
# In func, hold the scan enable at 0, which selects the functional data and opens the clock gates by
# their enables. In shift it is left free and timed as an input below, so that its tree to every scan
# flop's SE pin, every clock gate's TE pin and the four slices' scan_en pins is timed and the capture
# paths are timed as well.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Hold test_mode with the scan enable: 0 gives the flops the synchronized resets, 1 hands the resets to
# the pins as the tester drives them in shift.
set_case_analysis $test_value [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Stream and core port budgets
# The chain with the highest index holds the register clock's flops, so its scan ports are timed
# against clk_reg below.
set core_outside [at_mean_arrival clk_core]
set core_budget [expr {0.4 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 167} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# In shift the scan enable is left out here and given its own budget below. In func rst_core_n is
# asynchronous and bounded below.
set core_input_names [concat {rx*_t* tx*_tready test_mode} $core_scan_in]
if {$mode eq "func"} {
  lappend core_input_names scan_en
} else {
  lappend core_input_names rst_core_n
}
set core_inputs [get_ports $core_input_names]
set core_outputs [get_ports [concat {tx*_tdata[*] tx*_tkeep[*] tx*_tlast tx*_tvalid} $core_scan_out]]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Core reset pin
# The pin's fall asserts the core reset at once, through a gate, so it reaches the registers behind that
# gate and tx{p}_tvalid at any phase of clk_core. A register that sees the fall within its setup window
# takes either value and is reset at the next edge, with the pin still low. Bound every path from the
# pin to one period without clock latency, so that each register sees the fall by the second edge after
# it, and tvalid, whose output delay comes off the bound, is low at the first edge a full period after
# the fall. The pin's rise never opens the gate at an edge, because the synchronizer holds the reset by
# then (bench assertion core_reset_release). With no input delay, the pin has no hold check here.
if {$mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
}

# Register port budgets
set reg_outside [at_mean_arrival clk_reg]
set reg_budget [expr {0.5 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[167]}]
set reg_outputs [get_ports {reg_ack reg_err reg_rdata[*] scan_out[167]}]
set_input_delay {*}$reg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan enable budget in shift
# The scan enable has no register on either side. The tester changes it with the shift clock, and the
# top carries it through buffers only to its own SE and TE pins and to the four slices' scan_en pins,
# whose slice side takes 20% of the shift period. The tester's side takes 50% (5.0 ns), which leaves
# the top's tree 30% (3.0 ns) to reach the slices' pins within their 80% outside.
if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Register port crossing
set crossing_bound 941.18
# Bound every path from the register side to the core to one core period. The request, flush and reset
# acknowledge levels leave flops straight into two-flop synchronizers, and the command word is held while
# the synchronized request that qualifies it can be high, so one period lets it settle first. Hold means
# nothing between the unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Skip hold on the same paths, which end at synchronizers or at held data.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Bound the acknowledge, reset flag and flush acknowledge levels and the held result word from the core
# to the register side the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Skip hold on the same paths, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Scan enable into the register clock in shift
# The scan enable is timed against clk_core, and its tree also reaches the SE pins of chain 167 and the
# TE pins of the clk_reg clock gates, where the one-period bound above would allow 941 ps after its
# 5.0 ns input delay. Bound it there to 80% of the shift period instead, the point by which it must also
# reach the slices' scan_en pins. The rest of the period covers the clk_reg tree and the flop's setup,
# which a bound without clock latency leaves out.
if {$mode eq "shift"} {
  set_max_delay [expr {0.8 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] \
    -to [get_clocks clk_reg]
  # Skip hold on the same paths, because clk_reg has no fixed phase to clk_core to measure it from.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks clk_reg]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]
