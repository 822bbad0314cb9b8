# Core reset assertion to tx tvalid

set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the corner's cells and macros
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with its slices and read the top's wires
read_verilog $::env(NETLIST_SLICE)
read_verilog $::env(NETLIST_TOP)
link_design hre
read_spef $::env(SPEF_TOP)
puts "reset-assert: $corner: read $::env(NETLIST_TOP) with $::env(SPEF_TOP)"

# Follow the pin to tvalid with the late derates
# Clear arcs, which the timer leaves out by default, are enabled too, so that a path through a clear
# pin would be followed as well.
set sta_preset_clear_arcs_enabled 1
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Report each port's path
foreach port {tx0_tvalid tx1_tvalid tx2_tvalid tx3_tvalid} {
  puts "reset-assert: path to $port"
  report_checks -unconstrained -from [get_ports rst_core_n] -to [get_ports $port] -path_delay max -digits 1
}
