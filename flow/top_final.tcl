# Top final database

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set views $::env(SLICE_VIEWS)
read_lef $::env(SLICE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $views/hre_slice_$corner.lib
}
read_db $out_dir/route.odb
set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
# Leave scan_en and test_mode free, so that the shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
set_dont_use $dont_use
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15

# Extract the routed wires for each corner
proc read_extracted {name} {
  global platform out_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
}
read_extracted route
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the extracted parasitics
# The long scan wires to the slices lose slew once routed, and a few setup and hold paths move by up to
# 20 ps from the global route's estimate. Note each net's pins and each cell's place first, so that only
# the wires of nets that the repair changed are routed again.
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[[$iterm getInst] getLocation]}]]
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -repair_tns 100 -skip_buffer_removal
detailed_placement
check_placement -verbose
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] \
      {*}[[$iterm getInst] getLocation]}]]
  if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne $pins} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $out_dir/reports/final_congestion.rpt
puts "final: repair changed $rerouted routed nets"
detailed_route -output_drc $out_dir/reports/final_route_drc.rpt -verbose 1
global_connect
puts "final: changed nets routed again"

# Fill the rows
# Plain fillers only, because the decap cells carry M1 shapes that could break spacing to the routed
# wires. Each threshold flavour needs its own, so that a gap next to a cell gets the same implant.
set fillers {}
foreach vt $vts {
  set flavour [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect
check_placement -verbose
puts "final: rows filled"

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

# Check the sensor keep-out
# Only M8 and M9 power may cross it. Cells and supply shapes are checked here, and every layer of the
# stream again in the layout step.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sensor_x [expr {([$die xMin] + [$die xMax]) / 2 - 10 * $dbu}]
set sensor_y [expr {([$die yMin] + [$die yMax]) / 2 - 10 * $dbu}]
proc in_sensor {box} {
  global sensor_x sensor_y dbu
  return [expr {[$box xMax] > $sensor_x && [$box xMin] < $sensor_x + 20 * $dbu \
    && [$box yMax] > $sensor_y && [$box yMin] < $sensor_y + 20 * $dbu}]
}
proc sbox_layers {sbox} {
  if {![$sbox isVia]} {
    return [list [[$sbox getTechLayer] getName]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[in_sensor [$inst getBBox]]} {
    incr intruders
    puts "final: [$inst getName] in the sensor keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers [sbox_layers $sbox]
      if {[in_sensor $sbox] && [llength [lsearch -all -inline -not -regexp $layers {^M[89]$}]]} {
        incr intruders
        puts "final: [$net getName] on $layers in the sensor keep-out"
      }
    }
  }
}
if {$intruders > 0} {
  error "final: $intruders cells or supply shapes in the sensor keep-out"
}
puts "final: no cell and no supply shape below M8 in the sensor keep-out"

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
puts "final: wrote $out_dir/final.odb, final.def and final.v"

# Extract and read the parasitics for each corner
read_extracted final

# Report in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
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
