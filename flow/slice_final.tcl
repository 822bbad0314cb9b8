# Slice final database

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
read_db $out_dir/route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
# Start an incremental global route, which nothing finishes, because the router's database callbacks
# crash on a cell swap otherwise.
global_route -start_incremental

# Find Vt swaps on the extracted routing
# A Vt swap keeps the footprint and the pins, so the routing stays as it is. The swaps are found in a
# session of their own, because extraction drops the router's patches from the database.
set swap_file $out_dir/final_swaps.txt
if {$::env(FINAL_STEP) eq "swaps"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/route.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/route.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Slow the cells of the tightest hold paths
  # The tree and route stages repair hold with a margin of 4 ps, which a few paths lose on the extracted
  # wires. Each such path's launching flop and the cells along it that drive no clock take their RVT
  # twin where their own setup paths keep 60 ps, which adds a few ps of hold with no new cell or wire.
  # A path from a port has its input buffer slowed in the same way. The ends of every path are taken
  # first, because any later query invalidates the paths found.
  set slow_cells {}
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 10] {
    lappend ends [list [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  foreach pair $ends {
    lassign $pair start end
    set ahead [dict create]
    foreach cell [get_fanout -from $start -flat -only_cells -levels 12] {
      dict set ahead [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $end -flat -only_cells -levels 12] {
      set name [get_full_name $cell]
      if {![dict exists $ahead $name] || [dict exists $slow_cells $name]} {
        continue
      }
      if {![regexp {^(SDFH|BUF|INV|AND|OR|NAND|NOR|XOR|XNOR|AO|OA|MAJ).*_(L|SL)$} [get_property $cell ref_name]]} {
        continue
      }
      set setup_slack 1e9
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set setup_slack [expr {min($setup_slack, [get_property $output slack_max])}]
      }
      if {$setup_slack > 60} {
        dict set slow_cells $name [sta::sta_to_db_inst $cell]
      }
    }
  }
  # Swap only after the search
  dict for {name inst} $slow_cells {
    $inst swapMaster [[ord::get_db] findMaster [regsub {_(L|SL)$} [[$inst getMaster] getName] _R]]
  }
  puts "final: [dict size $slow_cells] cells on hold paths moved to RVT"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100

  # Speed up the drivers of nets near the slew limit
  # Each driver within 10 ps of the limit takes the SLVT cell of its kind, the scan flops included,
  # which the repair leaves alone.
  set_max_transition 240 [current_design]
  report_check_types -max_slew -violators > $out_dir/reports/final_swaps_slew.txt
  set_max_transition 250 [current_design]
  set drivers {}
  set file [open $out_dir/reports/final_swaps_slew.txt]
  while {[gets $file line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [sta::find_pin [lindex $line 0]]
    if {$pin eq "NULL"} {
      continue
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
      puts "final: $name $master -> $faster for slew"
    }
  }
  report_check_types -max_slew -violators
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  set file [open $swap_file w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $file "[$inst getName] $master"
    }
  }
  close $file
  puts "final: wrote [exec wc -l < $swap_file] Vt swaps to $swap_file"
  exit
}

# Apply the Vt swaps
set db [ord::get_db]
set file [open $swap_file]
while {[gets $file line] >= 0} {
  # Split the line as text, because odb names keep their escaped brackets
  lassign [split $line " "] name master
  [$block findInst $name] swapMaster [$db findMaster $master]
}
close $file
puts "final: applied the Vt swaps of $swap_file"

# Fill the rows
# Plain fillers of every Vt, so each gap takes the implant of its neighbours. Decap cells are left out,
# because they carry M1 shapes that could break spacing to the routed wires.
set fillers {}
foreach vt $vts {
  set flavor [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "final: rows filled"

# Check that every net is routed and every supply pin joined
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "final: $floating supply pins left unconnected"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "final: unrouted [$net getName]"
  }
}
if {$unrouted > 0} {
  error "final: $unrouted nets without wires"
}
puts "final: every net routed, every supply pin joined"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "final: wrote $out_dir/final.odb, final.def and final.v"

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
puts "final: reported"
