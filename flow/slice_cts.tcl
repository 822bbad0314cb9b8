# Slice clock tree

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
read_db $out_dir/place.odb

# Join the supplies
# Buffers added during placement have no supply connection yet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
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
  error "cts: $floating supply pins left unconnected"
}
puts "cts: supplies joined"

# Read the constraints
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Estimate clock wires on M5, where the tree is routed, instead of the kit's average of all layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use $dont_use

# Take the SRAM clock gates off the clock net
# Each macro is clocked through a clock gate of its own in the SRAM wrapper. The tree builder would put
# those gates on its macro tree and clock the macros well before the flops, so each gate is taken off the
# clock net here and hung on the register tree after it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked by a clock gate"
  }
  [$gate findITerm CLK] disconnect
  lappend sram_gates [list $inst $gate]
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# Build the tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
puts "cts: tree built"

# Find the ungated part of the tree
# Walk from the clock port through buffers only, so that no SRAM lands behind a clock gate.
set root [$block findNet clk_core]
set ungated [list $root]
set queue [list $root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![string match BUF* [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ungated [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}

# List the leaf buffers of the ungated tree
# A leaf buffer drives flop clock pins directly.
set leaves {}
foreach net $ungated {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$driver ne "" && $flops > 0} {
    lappend leaves $driver
  }
}
puts "cts: [llength $leaves] ungated leaf buffers"

# Stitch the chains again on the built tree
# The placement's chains know only the clock gates. On the tree each chain follows the leaf groups, so
# that a shift link stays on one leaf where it can, and ends at the flop nearest its scan_out pin.
set scan_chain_count 32
set scan_max_length 250
source $::env(FLOW_DIR)/scan_restitch.tcl

# Hang each SRAM clock gate on the register tree
# The gate is fed from the net one level above the nearest ungated leaf buffer, and a BUFx8 between the
# gate and the macro drives the macro's 25 fF clock pin, which a gate alone drives with a slow edge. The
# wire from that level to the gate takes the place of the leaf stage, so the macro is clocked near the
# flops' median. Nets higher up are tried below for macros that need an earlier clock for hold.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach entry $sram_gates {
  lassign $entry macro gate
  set iterm [$macro findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [input_net $best]
  foreach net_pin [$feed getITerms] {
    if {[$net_pin isOutputSignal] && [input_net [$net_pin getInst]] ne ""} {
      set feed [input_net [$net_pin getInst]]
    }
  }

  # Set the gate and the buffer just outside the macro in front of its clock pin
  set name [string map {. _} [$macro getName]]
  set gated_net [$iterm getNet]
  $iterm disconnect
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  $gated_net setSigType CLOCK
  set macro_box [$macro getBBox]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - int(3 * $dbu)}]
    set gate_x [expr {$x - int(2 * $dbu)}]
  } else {
    set x [expr {[$macro_box xMax] + int(2 * $dbu)}]
    set gate_x [expr {$x + int(2 * $dbu)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$gate findITerm CLK] connect $feed
  puts "cts: [$macro getName] fed from [$feed getName]"
}
global_connect

# Move a register off an upper tree net that reaches it over a long wire
# The tree builder left u_rx_parser.message_class[0] on a net that also feeds leaf buffers, 68 um from
# its driver, and S10 and S10b signed off with 65.6 ps of clock slew there at TT against 60 ps. Such a
# register takes the net of the nearest ungated leaf buffer within 20 um instead.
set rehung 0
foreach net $ungated {
  set driver [net_driver_inst $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 30 * $dbu} {
      continue
    }
    set best ""
    set best_distance [expr {20 * $dbu}]
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance <= $best_distance && [llength [[[$leaf findITerm Y] getNet] getITerms]] <= 32} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [[$best findITerm Y] getNet]
      incr rehung
      puts "cts: [$flop getName] moved from [$net getName] to [[[$best findITerm Y] getNet] getName]"
    }
  }
}
puts "cts: $rehung registers moved off upper tree nets"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again on the built tree
# The port budgets now refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# Leave scan_en and test_mode free, so that the shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# Clock an SRAM earlier where its inputs miss hold and have setup to spare
# A macro's inputs need about 50 ps of hold after its clock, which buffers on every address and data bit
# would pay for. Each step feeds the gate from the net one level higher, about one buffer stage earlier,
# while the inputs keep 60 ps of setup at SS for the later stages.
set sram_clock_names [lmap entry $sram_gates {string cat [[lindex $entry 0] getName] /clk}]
proc sram_slacks {macro} {
  set pins [get_pins -of_objects [get_cells $macro] -filter "direction == input && name != clk"]
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}
# Aim as high above hold as the repair below does
set hold_margin 4
set sram_hold_aim [expr {$hold_margin + 12}]
foreach entry $sram_gates {
  lassign $entry macro gate
  set name [$macro getName]
  lassign [sram_slacks $name] setup hold
  set steps 0
  while {$hold < $sram_hold_aim && $steps < 3} {
    set feed [[$gate findITerm CLK] getNet]
    set driver [net_driver_inst $feed]
    if {$driver eq "" || [input_net $driver] eq ""} {
      break
    }
    set higher [input_net $driver]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $higher
    estimate_parasitics -placement
    lassign [sram_slacks $name] new_setup new_hold
    if {$new_setup < 60 || $new_hold <= $hold} {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $feed
      estimate_parasitics -placement
      break
    }
    set setup $new_setup
    set hold $new_hold
    incr steps
  }
  set pin [get_pins $name/clk]
  puts [format "cts: %s clock at %.1f ps (SS) %.1f ps (FF), %d steps up, inputs' setup %.1f ps and hold %.1f ps" \
    $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $steps $setup $hold]
}
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match *u_macro* [get_full_name $pin]]} {
    lappend latencies [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}
set count [llength $latencies]
set slow [lsort -real [lmap item $latencies {lindex $item 0}]]
set fast [lsort -real [lmap item $latencies {lindex $item 1}]]
puts [format "cts: flop clock at SS %.1f to %.1f ps, median %.1f; at FF %.1f to %.1f ps, median %.1f" \
  [lindex $slow 0] [lindex $slow end] [lindex $slow [expr {$count / 2}]] \
  [lindex $fast 0] [lindex $fast end] [lindex $fast [expr {$count / 2}]]]
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock late port registers earlier
# Sign-off holds every register at a port to within 5% of the period of the mean clock arrival, so a
# port register more than 25 ps later than their mean at SS takes its clock from a nearby leaf net that
# is early enough, or else from the net that feeds its own leaf buffer.
set port_pins [concat \
  [get_fanout -flat -endpoints_only -from [get_ports -quiet [all_inputs -no_clocks] -filter {name != scan_en && name != test_mode}]] \
  [get_fanin -flat -startpoints_only -to [all_outputs]]]
set port_clocks {}
foreach pin [get_pins -quiet $port_pins] {
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    dict set port_clocks [get_full_name $cell] 1
  }
}
set arrivals {}
dict for {name iterm} $port_clocks {
  dict set arrivals $name [get_property [sta::find_pin $name/CLK] arrival_max_rise]
}
set total 0.0
foreach arrival [dict values $arrivals] {
  set total [expr {$total + $arrival}]
}
set mean [expr {$total / [dict size $arrivals]}]
# A net takes no more loads than the SDC's fanout limit, because in S9 48 management registers moved
# onto one net and left it with 49.
set moved {}
set full 0
set far 0
dict for {name unused} $port_clocks {
  set arrival [dict get $arrivals $name]
  if {$arrival - $mean <= 25} {
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name/CLK]]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  # Take the leaf within 20 um whose output is nearest the mean first, because its short wire keeps
  # the edge fast. The whole branch around u_host_records.eng_rsp_key[0] in S9 was 55 ps late, and the
  # net above it 30 um away gave that register 181 ps of clock slew.
  set late [expr {$arrival - $mean}]
  lassign [[$iterm getInst] getLocation] x y
  set target ""
  set best_offset [expr {$late - 10}]
  # Only an ungated register may change leaf, since a gated one must stay behind its own clock gate.
  set candidates [expr {[lsearch -exact $leaves $driver] >= 0 ? $leaves : {}}]
  foreach leaf $candidates {
    set net [[$leaf findITerm Y] getNet]
    lassign [$leaf getLocation] leaf_x leaf_y
    if {$leaf eq $driver || [llength [$net getITerms]] > 32
        || abs($leaf_x - $x) + abs($leaf_y - $y) > 20 * $dbu} {
      continue
    }
    set offset [expr {abs([get_property [sta::find_pin [$leaf getName]/Y] arrival_max_rise] - $mean)}]
    if {$offset < $best_offset} {
      set target $net
      set best_offset $offset
    }
  }
  # The net above must be driven from within 30 um, because in S10 u_rx_parser.message_class[0] moved
  # onto a net driven from 68 um away and signed off with 65.1 ps of clock slew at TT, against 60 ps.
  if {$target eq ""} {
    set target [input_net $driver]
    lassign [[net_driver_inst $target] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 30 * $dbu} {
      incr far
      continue
    }
    if {[llength [$target getITerms]] > 32} {
      incr full
      continue
    }
  }
  set leaf [$iterm getNet]
  $iterm disconnect
  $iterm connect $target
  lappend moved [list $name $iterm $leaf]
  puts [format "cts: %s clocked from %s, was %.1f ps against a mean of %.1f" $name [$target getName] $arrival $mean]
}
puts "cts: [dict size $port_clocks] port registers, [llength $moved] moved, $full left where the net above was full, $far where it was far"

# Take back a move that leaves the clock pin with a slow edge
# A register far from the net above gets a long wire: in S9, u_host_records.eng_rsp_key[0] signed off
# with 133.6 ps of clock slew at TT, against 60 ps.
estimate_parasitics -placement
set taken_back 0
foreach move $moved {
  lassign $move name iterm leaf
  set slew [get_property [sta::find_pin $name/CLK] slew_max]
  if {$slew > 40} {
    $iterm disconnect
    $iterm connect $leaf
    incr taken_back
    puts [format "cts: %s back on %s, its clock slew was %.1f ps" $name [$leaf getName] $slew]
  }
}
puts "cts: $taken_back moves taken back"

# Delay early port registers by one buffer
# Sign-off reads the early side of the window as well: S9's u_host_records.write_data[174], 37 ps
# ahead of the mean here, signed off 48.4 ps ahead at SS. A port register more than 30 ps ahead gets a
# buffer of its own in front of its clock pin.
estimate_parasitics -placement
set total 0.0
dict for {name unused} $port_clocks {
  dict set arrivals $name [get_property [sta::find_pin $name/CLK] arrival_max_rise]
  set total [expr {$total + [dict get $arrivals $name]}]
}
set mean [expr {$total / [dict size $arrivals]}]
set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delayed 0
dict for {name arrival} $arrivals {
  if {$mean - $arrival <= 30} {
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name/CLK]]
  set flop [$iterm getInst]
  set cell_name [string map {. _ [ _ ] _ $ _} $name]
  set buffer [odb::dbInst_create $block $delay_buffer clkbuf_port_$cell_name]
  set net [odb::dbNet_create $block clknet_port_$cell_name]
  $net setSigType CLOCK
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  incr delayed
  puts [format "cts: %s behind a buffer of its own, was %.1f ps against a mean of %.1f" $name $arrival $mean]
}
puts "cts: $delayed early port registers delayed"
global_connect
estimate_parasitics -placement

# Repair slew and capacitance
repair_design
puts "cts: design repaired"

# Repair setup and hold at the slow and fast corners together
# Give the SRAM inputs 12 ps more hold margin than the flops, because the macros' hold window comes from a
# typical view and their M4 pins sit at the end of long wires.
set_clock_uncertainty -hold 20 [get_pins $sram_clock_names]
# Aim 4 ps above hold
# The margin covers what global and detailed routing take back from the repaired paths (derived in the
# specification, section Clock trees). The final stage slows cells on the few paths that lose more.
# Repair with the kit's delay cells first
# One delay cell does the work of a string of buffers, at the SRAM inputs most of all, which need 50 ps
# of hold after the macro's clock. The input ports take them too, because each is captured by a flop
# next to its pin and has setup to spare. Buffers then take what the delay cells cannot mend without
# breaking setup. The slew repair never gets the delay cells, or it takes them as wire buffers.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -setup -hold -setup_margin 10 -hold_margin $hold_margin -repair_tns 100
set_dont_use $hold_cells
repair_timing -setup -hold -setup_margin 10 -hold_margin $hold_margin -repair_tns 100
# Win back the setup that the hold buffers took, without removing any of them
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
puts "cts: timing repaired"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report as in the functional mode
unset_clock_uncertainty -hold [get_pins $sram_clock_names]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_clock_skew -digits 1 > $out_dir/reports/cts_skew.txt
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
