# Top routing

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set step $::env(ROUTE_STEP)
file mkdir $out_dir/reports
set views $::env(SLICE_VIEWS)
read_lef $::env(SLICE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $views/hre_slice_$corner.lib
}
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

# Keep signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
# Keep a fifth of M2 and M3 for pin access and a sixth of M4 to M7, whose power straps already take
# 5 to 13% of their tracks.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

if {$step eq "global"} {
  # Route globally
  # The route is kept even with overflow so that its congestion map can be read, but the stage then
  # stops, so no congested database goes on to detailed routing.
  proc check_congestion {report} {
    global out_dir
    set overflow 0
    if {[file exists $report]} {
      set file [open $report r]
      set overflow [regexp -all {violation type} [read $file]]
      close $file
    }
    puts "route: [file tail $report] lists $overflow congested places"
    if {$overflow > 0} {
      write_db $out_dir/grt_congested.odb
      error "route: global route left $overflow congested places, see $report"
    }
  }
  set congestion $out_dir/reports/grt_congestion.rpt
  file delete $congestion $out_dir/reports/grt_congestion_incremental.rpt
  global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $congestion -verbose
  check_congestion $congestion
  puts "route: global route done"

  # Repair on the global route's parasitics
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Split every wire longer than 120 um and aim a quarter below the slew limit, because long wires came
  # out of detailed routing with up to a third more slew than this estimate. Existing buffers are kept,
  # so that the buffers on the wires into the slices stay.
  repair_design -slew_margin 25 -max_wire_length 120
  repair_timing -setup -hold -setup_margin 10 -hold_margin 8 -repair_tns 100 -skip_buffer_removal
  puts "route: timing repaired"

  # Legalize the repairs and route their nets again
  # The repair buffers crowd the spine's north end, where the incremental route overflowed with a sixth of
  # M4 to M7 kept back, so it keeps back a ninth there, as the router proposed.
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  set_global_routing_layer_adjustment M4-M7 0.11
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/reports/grt_congestion_incremental.rpt
  check_congestion $out_dir/reports/grt_congestion_incremental.rpt
  estimate_parasitics -global_routing
  global_connect
  set route_stage grt
} else {
  # Route in detail
  # Stop after 24 passes. From about the twentieth pass on, two to four violations stayed beside the M5
  # strap columns at the spine's north end, and each later pass took ten minutes or more.
  detailed_route -droute_end_iter 24 -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/reports/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
  puts "route: detailed route done"
  check_antennas -report_file $out_dir/reports/route_antennas.txt
  set route_stage route
}

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/$route_stage.odb
puts "route: wrote $out_dir/$route_stage.odb"
