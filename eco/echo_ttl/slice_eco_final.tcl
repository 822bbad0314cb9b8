# ECO echo_ttl on the routed slice: fill, final database and reports

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/eco_routed.odb
set block [ord::get_db_block]
check_antennas -report_file $out_dir/reports/eco_antennas.txt

# Join the supply pins of the new cells and the fill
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

# Speed up the drivers of nets near the slew limit, as the slice's final stage does
# A net that the route took a longer way can pass the limit at its loads. Each driver within 10 ps of
# the limit at SS takes the SLVT cell of its kind, which keeps the footprint, the pins and the routing.
# The swaps are found on the extracted routing in a session of their own, because extraction drops the
# router's patches from the database, and the final session applies them.
set swap_file $out_dir/eco_swaps.txt
if {$::env(FINAL_STEP) eq "swaps"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  global_route -start_incremental
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/eco_swaps.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/eco_swaps.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set_max_transition 240 [current_design]
  report_check_types -max_slew -violators > $out_dir/reports/eco_swaps_slew.txt
  set_max_transition 250 [current_design]
  set drivers {}
  set file [open $out_dir/reports/eco_swaps_slew.txt]
  while {[gets $file line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} {
      error "eco: slew report names [lindex $line 0], which is not a pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  close $file
  dict for {name cell} $drivers {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set faster [regsub {_(L|R)$} $master _SL]
    if {$faster ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $faster]
      puts "eco: $name $master -> $faster for slew"
    }
  }
  report_check_types -max_slew -violators
  set file [open $swap_file w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne $master} {
      puts $file "[$inst getName] $master"
    }
  }
  close $file
  puts "eco: wrote [exec wc -l < $swap_file] Vt swaps to $swap_file"
  exit
}

# Apply the Vt swaps
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental
set db [ord::get_db]
set file [open $swap_file]
set swaps 0
while {[gets $file line] >= 0} {
  # Split the line as text, because odb names keep their escaped brackets
  lassign [split $line " "] name master
  [$block findInst $name] swapMaster [$db findMaster $master]
  incr swaps
}
close $file
puts "eco: $swaps Vt swaps applied"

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

# Check the routing of the whole slice with the router's own rules, against the start layout
# check_drc reads 556 markers on S8's own final database, whose detailed route ended with none and which
# passed sign-off's deck: most are end-of-line keep-out, corner spacing and minimum width on one net's
# own wires. The stage lists the markers that the start layout does not have in eco_new_drc.txt and
# counts those that name two nets; sign-off's deck on the GDS judges them. The stage fails when the
# report cannot be read.
proc drc_markers {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set markers [dict create]
  set matches [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = (\([^\n]*\)) on Layer (\S+)} $text]
  if {[llength $matches] / 5 != [regexp -all {violation type} $text]} {
    error "eco: [regexp -all {violation type} $text] markers in $path, [expr {[llength $matches] / 5}] read"
  }
  foreach {match type sources box layer} $matches {
    dict set markers [list $type [string trim $sources] $box $layer] 1
  }
  return $markers
}
set report $out_dir/reports/eco_final_drc.rpt
drt::check_drc -output_file $report
set start_markers [drc_markers $out_dir/reports/start_drc.rpt]
set markers [drc_markers $report]
set new_markers {}
dict for {marker value} $markers {
  if {![dict exists $start_markers $marker]} {
    lappend new_markers $marker
  }
}
puts "eco: router's check finds [dict size $markers] markers, [dict size $start_markers] on the start layout,\
  [llength $new_markers] new"
set file [open $out_dir/reports/eco_new_drc.txt w]
puts $file [join $new_markers "\n"]
close $file
set two_net 0
foreach marker $new_markers {
  if {[regexp -all {net:} [lindex $marker 1]] > 1} {
    incr two_net
  }
}
puts "eco: $two_net of the new markers name two nets, see $out_dir/reports/eco_new_drc.txt"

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
