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
read_db $out_dir/eco.odb
set block [ord::get_db_block]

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
