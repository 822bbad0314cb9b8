# ECO echo_ttl on the routed slice: fill, final database and reports

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
read_def $out_dir/eco_routed.def
set block [ord::get_db_block]
check_antennas -report_file $out_dir/reports/eco_antennas.txt

# Join the supply pins, which a DEF does not carry
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Fill the rows as the slice's final stage does
set fillers {}
foreach vt $vts {
  set flavor [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "eco: rows filled"

# Check that every net is routed and every supply pin joined
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "eco: $floating supply pins left unconnected"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco: unrouted [$net getName]"
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted nets without wires"
}
puts "eco: every net routed, every supply pin joined"

# Check the routing of the whole slice with the router's own rules
# The spliced wires met only the held nets' copies in the routing session, so the whole layout is
# checked again here. The stage fails on any violation.
set report $out_dir/reports/eco_final_drc.rpt
drt::check_drc -output_file $report
set file [open $report]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: router's check of the spliced layout finds $violations violations"
if {$violations > 0} {
  error "eco: $violations violations in the spliced layout, see $report"
}

# Write the database, DEF and netlist before extraction
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "eco: wrote $out_dir/final.odb, final.def and final.v"

# Extract and read the parasitics for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/final.spef
}

# Report in the functional mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_clock_skew -digits 1 > $out_dir/reports/final_skew.txt
source $::env(FLOW_DIR)/report.tcl
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 \
    > $out_dir/reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 \
    > $out_dir/reports/final_hold_$corner.txt
}
report_tns -digits 1

# Report the patch's own paths
report_checks -path_delay max -through [get_pins eco_echo_ttl_*/*] -group_path_count 5 -digits 1 \
  > $out_dir/reports/eco_patch_setup.txt
report_checks -path_delay min -through [get_pins eco_echo_ttl_*/*] -group_path_count 5 -digits 1 \
  > $out_dir/reports/eco_patch_hold.txt
puts "eco: reported"
