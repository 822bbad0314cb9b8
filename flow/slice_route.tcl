# Slice routing

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set step $::env(ROUTE_STEP)
file mkdir $out_dir/reports
if {$step eq "global"} {
  read_db $out_dir/cts.odb
} else {
  read_db $out_dir/grt.odb
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# Leave scan_en and test_mode free, so that the shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_dont_use $dont_use

# Keep signals on M2 to M6 and the clock on M4 to M6
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Aim as far above hold as at the clock tree, and give the SRAM inputs 12 ps more than the flops
# As there, the kit's delay cells repair first, the input ports included, and buffers then take what
# the delay cells cannot mend without breaking setup.
set hold_margin 4
set sram_clock_pins [get_pins -of_objects [get_cells -hier *u_macro] -filter "name == clk"]
proc repair_both_corners {} {
  global sram_clock_pins hold_margin
  set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  set_clock_uncertainty -hold 20 $sram_clock_pins
  unset_dont_use $hold_cells
  repair_timing -setup -hold -setup_margin 10 -hold_margin $hold_margin -repair_tns 100
  set_dont_use $hold_cells
  repair_timing -setup -hold -setup_margin 10 -hold_margin $hold_margin -repair_tns 100
  unset_clock_uncertainty -hold $sram_clock_pins
}

if {$step eq "global"} {
  # Route globally
  # The router stops on any overflow that it cannot resolve, so no congested database goes on to
  # detailed routing.
  global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/grt_congestion.rpt -verbose
  puts "route: global route done"

  # Repair on the global route's parasitics, then legalize the repairs and route their nets again
  # A second pass repairs on the routes of the first, whose new wires and moved cells took up to 14 ps
  # of hold back on the stream inputs.
  foreach pass {1 2} {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    global_route -start_incremental
    # Aim a fifth under the slew limit, because routed wires came out slower than this estimate: in S9
    # the net into u_reply_rewrite.write_low[47] reached 270.7 ps and kept 255.6 ps at sign-off with its
    # driver already swapped to SLVT.
    repair_design -slew_margin 20
    repair_both_corners
    puts "route: timing repaired, pass $pass"
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_incremental.rpt
  }
  estimate_parasitics -global_routing
} else {
  # Route in detail
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/reports/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
  puts "route: detailed route done"
  check_antennas -report_file $out_dir/reports/route_antennas.txt

  # Save the routing before extraction, which drops the router's patches
  write_db $out_dir/route.odb
  puts "route: wrote $out_dir/route.odb"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/route.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
  }
}

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/report.tcl
if {$step eq "global"} {
  write_db $out_dir/grt.odb
  puts "route: wrote $out_dir/grt.odb"
}
