# Top placement

source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set views $::env(SLICE_VIEWS)
read_lef $views/hre_slice.lef
read_liberty -corner SS $views/hre_slice_SS.lib
read_db $out_dir/floorplan.odb

# Read the constraints
# Leave scan_en and test_mode free, so that the shift paths are timed and repaired with the functional ones.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use

# Keep the port register band for the port registers and their buffers
# The registers take about two fifths of the band under the pins, and the placer filled the rest with the
# skid and output logic of port 0, whose horizontal wires then overflowed the band at the edge of port
# 1's field in the first global route. A partial blockage caps the band at the placement density, so the
# other logic stays below it, and the port buffers and hold cells go into its free rows at legalization.
# The cap holds for global placement only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom [[$block getCoreArea] yMax]
set band_west [[$block getDieArea] xMax]
set band_east 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {u_rx\.u_input\.|u_tx\.u_output\.} [$inst getName]]} {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_west [expr {min($band_west, [$box xMin])}]
    set band_east [expr {max($band_east, [$box xMax])}]
  }
}
set band [list [expr {$band_west / double($dbu)}] [expr {$band_bottom / double($dbu)}] \
  [expr {$band_east / double($dbu)}] [expr {[[$block getCoreArea] yMax] / double($dbu)}]]
set band_blockage [odb::dbBlockage_create $block $band_west $band_bottom $band_east [[$block getCoreArea] yMax]]
$band_blockage setMaxDensity 45
puts [format "place: port register band %.1f %.1f to %.1f %.1f um held at 45%%" {*}$band]

# Place the spine globally
# Spread the spine to 45% with a site of padding on each side of every cell. At 60% the north end held
# 75 to 85% cells in its top 70 um, beside 1,176 stream pins and the pins of slices 0 and 3, and global
# routing overflowed there on every layer while the spine below stood nearly empty.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.45
puts "place: global placement done"

# Free the band for legalization, which takes any blockage as a full one
odb::dbBlockage_destroy $band_blockage

# Release the stage anchors to legalization and repair
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Give every constant input a tie cell of its own next to it
# Synthesis leaves one tie cell for the whole netlist, whose net would cross the spine.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Stitch the top's own chains
# The register clock's flops take the last chain, so that each chain stays in one clock domain.
set scan_first_chain 128
set scan_chain_count 40
set scan_max_length 250
set scan_domain_chains {clk_reg 167}
source $::env(FLOW_DIR)/scan_stitch.tcl

# End every chain near its scan_out pin
# A chain is cut from one tour of the spine and ends on its own flop nearest the pin, so a chain of the
# north end ended up to 425 um from the south edge. That flop is also timed in func against the pin's
# output budget, and in T18 it gave flat timing's worst func path, scan_out[164] through ten repeaters.
# Chains are served from the farthest end down, and each takes the free flop nearest its pin from any
# chain of its clock domain, where no chain's last flop and no synchronizer's first stage is free.
proc chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {"scan_in\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      error "scan: chain $chain does not lead back to scan_in\[$chain\]"
    }
    set flops [linsert $flops 0 $driver]
    set net [[$driver findITerm SI] getNet]
  }
  return $flops
}
proc pin_distance {flop pin} {
  lassign [$flop getLocation] x y
  set box [$pin getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# Read back the chains that share a clock domain
set shared_chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  if {$chain ni [dict values $scan_domain_chains]} {
    lappend shared_chains $chain
  }
}
set chain_of [dict create]
set members [dict create]
set free {}
foreach chain $shared_chains {
  set flops [chain_flops $block $chain]
  dict set members $chain $flops
  foreach flop [lrange $flops 0 end-1] {
    dict set chain_of $flop $chain
    if {![regexp {sync.*\.stage1} [$flop getName]]} {
      lappend free $flop
    }
  }
}

# Give each far chain end the nearest free flop
set order {}
foreach chain $shared_chains {
  set pin [$block findBTerm "scan_out\[$chain\]"]
  lappend order [list $chain [pin_distance [lindex [dict get $members $chain] end] $pin]]
}
set before [tcl::mathfunc::max {*}[lmap item $order {lindex $item 1}]]
set changed {}
set moved 0
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item chain distance
  set pin [$block findBTerm "scan_out\[$chain\]"]
  set nearest ""
  foreach flop $free {
    set candidate [pin_distance $flop $pin]
    if {$candidate < $distance} {
      set nearest $flop
      set distance $candidate
    }
  }
  if {$nearest eq "" || [llength [dict get $members $chain]] >= $scan_max_length} {
    continue
  }
  set donor [dict get $chain_of $nearest]
  set flops [dict get $members $donor]
  set position [lsearch -exact $flops $nearest]
  dict set members $donor [lreplace $flops $position $position]
  dict set members $chain [linsert [dict get $members $chain] end $nearest]
  set free [lsearch -all -inline -not -exact $free $nearest]
  lappend changed $chain $donor
  incr moved
}
set changed [lsort -unique -integer $changed]

# Join the changed chains again
foreach chain $changed {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop [dict get $members $chain] {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  $scan_out disconnect
  $scan_out connect $previous
}

# Bring the chain report up to date
set report_file $out_dir/reports/scan_chains.txt
set channel [open $report_file r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set channel [open $report_file w]
foreach line $lines {
  if {[regexp {^chain ([0-9]+) clock (\S+) } $line -> chain source] && $chain in $changed} {
    set flops [dict get $members $chain]
    set changes 0
    set gates [lmap flop $flops {lindex [clock_source [$flop findITerm CLK]] 1}]
    for {set position 1} {$position < [llength $gates]} {incr position} {
      if {[lindex $gates $position] ne [lindex $gates $position-1]} {
        incr changes
      }
    }
    set line "chain $chain clock $source flops [llength $flops] first [[lindex $flops 0] getName]\
 last [[lindex $flops end] getName] gate_changes $changes"
  }
  puts $channel $line
}
close $channel
set after [tcl::mathfunc::max {*}[lmap chain $shared_chains \
  {pin_distance [lindex [dict get $members $chain] end] [$block findBTerm "scan_out\[$chain\]"]}]]
puts [format "scan: %d chain ends moved, last flops of chains %d to %d up to %.1f um from their pins, %.1f um before" \
  $moved [lindex $shared_chains 0] [lindex $shared_chains end] [expr {$after / double($dbu)}] \
  [expr {$before / double($dbu)}]]

# Buffer the ports
buffer_ports

# Set the stream port buffers beside their registers
# The buffers start at their pins, where they doubled the cell density of the rows under the pin field.
# Beside the register, each takes a free row of the band, and the wire from the pin is driven from
# outside the block or by the buffer itself.
proc stream_register {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      return ""
    }
    set cell [lindex $cells 0]
    if {[regexp {^(SDF|DFF)} [[$cell getMaster] getName]]} {
      return $cell
    }
    if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm [expr {$input ? "Y" : "A"}]] getNet]
  }
  return ""
}
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rx|tx)[0-3]_t} [$bterm getName]]} {
    continue
  }
  set register [stream_register $bterm]
  if {$register eq ""} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      $buffer setLocation {*}[$register getLocation]
      incr moved
    }
  }
}
puts "place: $moved stream port buffers set beside their registers"

# Build the scan enable tree
# In shift the enable must reach the slices' scan_en pins within 3.0 ns of the top's pin, and the spine's
# SE and TE pins within the period, so each slice pin is driven from the root through a buffer of its own.
source $::env(FLOW_DIR)/enable_tree.tcl
set slice_enables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_enables [$inst findITerm scan_en]
  }
}
build_enable_tree [enable_root scan_en] [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] 24 12 enable $slice_enables
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair at the slow corner
repair_design
puts "place: design repaired"
report_worst_slack -max -digits 1
repair_timing -setup
puts "place: timing repaired"

# Legalize
# optimize_mirroring is left out here: on one floorplan it mirrored 11,843 to 11,848 cells from run to
# run, so that no two rebuilds of the top matched.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the repair buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/place.odb
puts "place: wrote $out_dir/place.odb"
