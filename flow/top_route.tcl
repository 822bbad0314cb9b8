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
source $::env(FLOW_DIR)/top_constraints.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_constraints
set_dont_use $dont_use
source $::env(FLOW_DIR)/top_port_hold.tcl

# Keep signals on M2 to M7 and the clock on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
# Keep a fifth of M2 and M3 for pin access and a sixth of M4 to M7, whose power straps already take
# 5 to 13% of their tracks.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

if {$step eq "global"} {
  # Route globally
  # The route is kept even with overflow so that its congestion map can be read, but the stage then
  # stops, so no congested database goes on to detailed routing. The router marks every congested place
  # in the database, and writes its report file only when there is one. An incremental route writes to the
  # file named in the first call, so both files are read and the markers counted as well.
  proc check_congestion {reports} {
    global out_dir
    set overflow 0
    foreach report $reports {
      if {[file exists $report]} {
        set file [open $report r]
        set overflow [expr {max($overflow, [regexp -all {violation type} [read $file]])}]
        close $file
      }
    }
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    set overflow [expr {max($overflow, $markers)}]
    puts "route: [join [lmap report $reports {file tail $report}] { and }] list $overflow congested places"
    if {$overflow > 0} {
      write_db $out_dir/grt_congested.odb
      error "route: global route left $overflow congested places, see [lindex $reports end]"
    }
  }
  set congestion $out_dir/reports/grt_congestion.rpt
  set incremental $out_dir/reports/grt_congestion_incremental.rpt
  file delete $congestion $incremental
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $congestion -verbose
  check_congestion [list $congestion]
  puts "route: global route done"

  # Repair on the global route's parasitics
  # The constraints are read again on the estimate, because read without wires they took a register
  # 12.6 ps early at FF as the reference of the port budgets, and T17's repair here missed 62 receive
  # inputs that came out under the SDC's hold.
  estimate_parasitics -global_routing
  read_constraints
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
  count_port_hold_cells
  move_port_hold_cells
  detailed_placement
  check_placement -verbose
  set_global_routing_layer_adjustment M4-M7 0.11
  global_route -end_incremental -allow_congestion -congestion_report_file $incremental
  check_congestion [list $congestion $incremental]
  estimate_parasitics -global_routing
  read_constraints
  global_connect
  set route_stage grt
} else {
  # Route in detail
  # The stage fails unless the router ends with no violation, because a route stopped at a pass count
  # left its last violations in the layout, where they failed DRC and LVS.
  detailed_route -output_drc $out_dir/reports/route_drc.rpt -output_maze $out_dir/reports/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "route: detailed route done with $violations violations"
  if {$violations > 0} {
    write_db $out_dir/route_failed.odb
    error "route: $violations violations left, see $out_dir/reports/route_drc.rpt"
  }
  check_antennas -report_file $out_dir/reports/route_antennas.txt

  # Time the routed wires
  # Without parasitics the report would time every net by its pins alone, and the tree, balanced on
  # wire estimates, falls out of balance there (T17: hold -73.9 ps without wires, +1.9 ps extracted).
  # The figures without wires are kept in the log for comparison.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  puts [format "route: without wires, worst setup %.1f ps, worst hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  read_extracted route
  set route_stage route
}

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/$route_stage.odb
puts "route: wrote $out_dir/$route_stage.odb"
