# Stage report

# Write the timing, area and cell figures of the stage, and one summary line for the run records.
set stage $::env(STAGE)
set summary $out_dir/reports/${stage}_summary.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $out_dir/reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $out_dir/reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/${stage}_drv.txt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set slvt 0
set cell_area 0.0
set block_area 0.0
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  set instance_area [expr {$instance_area + $area}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
set line [format "%s wns_ps %.1f tns_ps %.1f worst_hold_ps %.1f cells %d slvt_pct %.1f cell_area_um2 %.1f utilization_pct %.1f free_area_utilization_pct %.1f die_um %.3fx%.3f core_um %.3fx%.3f" \
  $stage [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}] $cells [expr {100.0 * $slvt / $cells}] \
  $cell_area [expr {100.0 * $instance_area / $core_area}] \
  [expr {100.0 * ($instance_area - $block_area) / ($core_area - $block_area)}] \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
set file [open $summary w]
puts $file $line
close $file
puts "report: $line"
