# Top clock tree

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
set views $::env(SLICE_VIEWS)
read_lef $::env(SLICE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $views/hre_slice_$corner.lib
}
read_db $out_dir/place.odb

# Join the supplies
# Buffers added during placement have no supply connection yet.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Read the slices' register latency
# The slice's abstract stage writes the mean clock arrival at the slice's registers after its clk_core
# pin, one corner a session, from the routed slice with its own parasitics.
set slice_latency [dict create]
foreach corner $corners {
  set file [open $views/hre_slice_$corner.latency r]
  set line [gets $file]
  close $file
  if {![regexp {^mean_ps ([0-9.]+) } $line -> mean]} {
    error "cts: $views/hre_slice_$corner.latency has no mean latency: $line"
  }
  dict set slice_latency $corner $mean
  puts [format "cts: slice registers %.1f ps after the slice's clock pin at %s" $mean $corner]
}

# Read the constraints
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Estimate clock wires on M5, where the tree is routed, instead of the kit's average of all layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# Find a database instance by the timer's name, whose brackets the database escapes
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $inst
}

# Return the timer's clock pin of a database instance
proc clock_pin {inst} {
  return [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
}

# Return the output pin that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the port registers
# A port register starts or ends a timed path at a data port. The scan enable and test mode are constants
# in the functional mode and are left out, and so are the arcs that their case analysis disables. On run
# T8 this gives the 1,226 core and 87 register-clock port registers that sign-off's clocks check counts.
set regular_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend regular_inputs $port
  }
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $regular_inputs -endpoints_only -flat -trace_arcs enabled] \
  [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $register_cells $name] && ![[[db_inst $name] getMaster] isBlock]} {
    dict set port_registers $name 1
  }
}
puts "cts: [dict size $port_registers] port registers"

# Add a clock buffer on a new net and return that net
proc add_clock_buffer {master name input x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Collect the clock groups of each clock
# A group is what the tree balances as one: the registers behind a clock gate, or a cluster of ungated
# registers within 30 um, which gets a leaf buffer of its own in the gate's place. Each clock gate is
# moved to the centre of its registers where the placer left it more than 15 um away, so that the
# gated branch stays short. The slices are taken off the clock net and fed later.
set leaf_square [expr {30 * $dbu}]
set groups [dict create]
set slice_clocks {}
foreach clock {clk_core clk_reg} {
  set root [[$block findBTerm $clock] getNet]
  set loose [dict create]
  set gates 0
  set moved 0
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      lappend slice_clocks [list $inst $iterm]
    } elseif {[string match ICG* $master]} {
      set sinks {}
      set sum_x 0
      set sum_y 0
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} {
          lappend sinks [$sink getInst]
          lassign [[$sink getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
      }
      set center_x [expr {$sum_x / [llength $sinks]}]
      set center_y [expr {$sum_y / [llength $sinks]}]
      lassign [$inst getLocation] x y
      if {abs($x - $center_x) + abs($y - $center_y) > 15 * $dbu} {
        $inst setLocation $center_x $center_y
        incr moved
      }
      dict set groups [$inst getName] [list $clock $iterm $sinks]
      incr gates
    } else {
      lassign [$inst getLocation] x y
      dict lappend loose [list [expr {$x / $leaf_square}] [expr {$y / $leaf_square}]] $iterm
    }
  }
  set leaf 0
  dict for {square iterms} $loose {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $iterms]
    set name clkleaf_${clock}_$leaf
    set net [add_clock_buffer BUFx4_ASAP7_75t_L $name $root [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    [[$block findInst $name] findITerm A] disconnect
    foreach iterm $iterms {
      $iterm connect $net
    }
    dict set groups $name [list $clock [[$block findInst $name] findITerm A] [lmap iterm $iterms {$iterm getInst}]]
    incr leaf
  }
  puts "cts: $clock has [expr {$gates + $leaf}] groups, $moved gates moved to their registers, $leaf leaves"
}

# Build the trunks
# The core clock enters at the south edge and runs up the spine's west half, which clears the keep-out
# at the spine's centre, with a BUFx12f every 60 um. The register clock runs east from the west edge to
# the register port. Each group is tapped from the trunk stop nearest its gate.
proc trunk_path {clock} {
  global block dbu
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$clock eq "clk_core"} {
    set x [expr {155 * $dbu}]
    set stops [list [list $pin_x [expr {$pin_y + 4 * $dbu}]]]
    for {set y 60} {$y < 400} {incr y 60} {
      lappend stops [list $x [expr {$y * $dbu}]]
    }
  } else {
    set stops [list [list [expr {$pin_x + 4 * $dbu}] $pin_y] [list [expr {55 * $dbu}] $pin_y]]
  }
  return $stops
}
set trunk_nets [dict create]
foreach clock {clk_core clk_reg} {
  set net [[$block findBTerm $clock] getNet]
  set stop 0
  foreach point [trunk_path $clock] {
    lassign $point x y
    set net [add_clock_buffer BUFx12f_ASAP7_75t_L clktrunk_${clock}_$stop $net $x $y]
    dict set trunk_nets $clock $stop [list $net $x $y]
    incr stop
  }
  puts "cts: $clock trunk of $stop buffers"
}

# Return the trunk stop of a clock nearest a point
proc nearest_stop {clock x y} {
  global trunk_nets
  set best ""
  set best_distance 1e12
  dict for {stop entry} [dict get $trunk_nets $clock] {
    lassign $entry net stop_x stop_y
    set distance [expr {abs($x - $stop_x) + abs($y - $stop_y)}]
    if {$distance < $best_distance} {
      set best $stop
      set best_distance $distance
    }
  }
  return $best
}

# Add the taps
# A tap is a BUFx8 at the centre of the gates that its trunk stop serves, and the tree builder later
# builds the tap's net out to them.
set taps [dict create]
dict for {name entry} $groups {
  lassign $entry clock iterm
  lassign [[$iterm getInst] getLocation] x y
  dict lappend taps [list $clock [nearest_stop $clock $x $y]] $name
}
set tap_nets {}
dict for {key names} $taps {
  lassign $key clock stop
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[[lindex [dict get $groups $name] 1] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  set tap clktap_${clock}_$stop
  set net [add_clock_buffer BUFx8_ASAP7_75t_L $tap [lindex [dict get $trunk_nets $clock $stop] 0] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach name $names {
    [lindex [dict get $groups $name] 1] connect $net
  }
  lappend tap_nets [$net getName]
  puts "cts: tap $tap feeds $count groups"
}

# Feed each slice from the trunk stop level with its clock pin
# A buffer at the trunk starts the branch and a BUFx12 next to the slice's clock pin ends it.
set branches [dict create]
foreach entry $slice_clocks {
  lassign $entry inst iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set end_x [expr {$pin_x < [[$inst getBBox] xMax] - $dbu ? $pin_x - 4 * $dbu : $pin_x + 1 * $dbu}]
  set slice [$inst getName]
  lassign [dict get $trunk_nets clk_core [nearest_stop clk_core $pin_x $pin_y]] trunk_net stop_x stop_y
  set start [add_clock_buffer BUFx4_ASAP7_75t_L clkbranch_${slice}_start $trunk_net $stop_x $stop_y]
  set end [add_clock_buffer BUFx12_ASAP7_75t_L clkbranch_${slice}_end $start $end_x $pin_y]
  $iterm connect $end
  dict set branches $slice [[$block findInst clkbranch_${slice}_end] findITerm A]
}

# Build the tree below the taps, the gates and the leaves
# The trunks, taps and branches stay as placed, because only the listed nets are built. Gated branches
# are not balanced against each other by the builder, which is done below.
set built_nets $tap_nets
dict for {name entry} $groups {
  set inst [[lindex $entry 1] getInst]
  lappend built_nets [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getName]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none -clk_nets [join $built_nets " "]
puts "cts: tree built on [llength $built_nets] nets"

# Collect the timer's clock pins of each group and clock
set group_pins [dict create]
set clock_pins [dict create clk_core {} clk_reg {}]
dict for {name entry} $groups {
  set pins [lmap inst [lindex $entry 2] {clock_pin $inst}]
  dict set group_pins $name $pins
  dict lappend clock_pins [lindex $entry 0] {*}$pins
}

# Put a chain of delay buffers in front of a pin, replacing the chain of that name
# The chain's source is the net that fed the pin first.
set chains [dict create]
proc set_chain {name iterm count} {
  global block chains
  if {[dict exists $chains $name]} {
    lassign [dict get $chains $name] source old_count
    for {set stage 0} {$stage < $old_count} {incr stage} {
      set inst [$block findInst ${name}_$stage]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    $iterm disconnect
    $iterm connect $source
  } else {
    set source [$iterm getNet]
  }
  lassign [[$iterm getInst] getLocation] x y
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [add_clock_buffer BUFx4_ASAP7_75t_L ${name}_$stage $net $x $y]
  }
  $iterm disconnect
  $iterm connect $net
  dict set chains $name [list $source $count]
}
proc chain_length {name} {
  global chains
  return [expr {[dict exists $chains $name] ? [lindex [dict get $chains $name] 1] : 0}]
}

# Measure the clock arrivals
# An arrival is a pair: the slow corner's late and the fast corner's early mean arrival, each the
# nominal mean scaled by its derate, so balancing them balances the mean at both corners. A slice's
# arrival is its pin's plus its port registers' latency. The new buffers are legalized first.
proc mean_of {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc measure {} {
  global group_pins clock_pins branches slice_latency taps
  detailed_placement
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {clock pins} $clock_pins {
    dict set arrivals mean_$clock [list [mean_of $pins arrival_max_rise] [mean_of $pins arrival_min_rise]]
  }
  dict for {name pins} $group_pins {
    dict set arrivals $name [list [mean_of $pins arrival_max_rise] [mean_of $pins arrival_min_rise]]
  }
  dict for {key names} $taps {
    set pins {}
    foreach name $names {
      lappend pins {*}[dict get $group_pins $name]
    }
    dict set arrivals $key [list [mean_of $pins arrival_max_rise] [mean_of $pins arrival_min_rise]]
  }
  dict for {slice entry} $branches {
    set pin [get_pins $slice/clk_core]
    set slow [expr {[get_property $pin arrival_max_rise] + 1.05 * [dict get $slice_latency SS]}]
    set fast [expr {[get_property $pin arrival_min_rise] + 0.95 * [dict get $slice_latency FF]}]
    dict set arrivals $slice [list $slow $fast]
  }
  return $arrivals
}

# Return how late an arrival is against a reference
# The two corners are weighed alike, the fast one scaled to the slow one's delays.
proc lateness {arrival reference} {
  lassign $arrival slow fast
  lassign $reference reference_slow reference_fast
  return [expr {(($slow - $reference_slow) + $reference_slow / $reference_fast * ($fast - $reference_fast)) / 2.0}]
}

# Return the latest of some arrivals
proc latest_of {arrivals keys} {
  set latest [dict get $arrivals [lindex $keys 0]]
  foreach key $keys {
    if {[lateness [dict get $arrivals $key] $latest] > 0} {
      set latest [dict get $arrivals $key]
    }
  }
  return $latest
}

# Lengthen or shorten a chain by the lateness of what it feeds
proc correct_chain {name iterm late} {
  global stage_delay
  set count [chain_length $name]
  set new [expr {max(0, $count + int(round(-$late / $stage_delay)))}]
  if {$new != $count} {
    set_chain $name $iterm $new
  }
  return [expr {$new != $count}]
}

# Start from 20 ps a stage, until a chain of the taps gives the slow corner's figure
set_propagated_clock [all_clocks]
set stage_delay 20.0
set arrivals [measure]

# Balance the taps
# Every group of a tap gets the same chain in front of the tap, which brings the tap's registers to the
# latest tap of its clock. Each slice branch gets a chain that brings its port registers to the core
# clock's mean.
set target [dict create]
foreach clock {clk_core clk_reg} {
  dict set target $clock [latest_of $arrivals [lsearch -all -inline -index 0 [dict keys $taps] $clock]]
}
# Move the core clock's target later where a slice on its bare branch is not a stage ahead of it, so
# that every branch keeps a chain to correct.
set excess -1e9
dict for {slice entry} $branches {
  set excess [expr {max($excess, [lateness [dict get $arrivals $slice] [dict get $target clk_core]])}]
}
set shift [expr {$excess + $stage_delay}]
if {$shift > 0.0} {
  lassign [dict get $target clk_core] slow fast
  dict set target clk_core [list [expr {$slow + $shift}] [expr {$fast + $shift * $fast / $slow}]]
  puts [format "cts: core clock taps %.1f ps later for the slices" $shift]
}
for {set round 0} {$round < 2} {incr round} {
  dict for {key names} $taps {
    lassign $key clock stop
    correct_chain clkdelay_tap_${clock}_$stop [[$block findInst clktap_${clock}_$stop] findITerm A] \
      [lateness [dict get $arrivals $key] [dict get $target $clock]]
  }
  dict for {slice entry} $branches {
    correct_chain clkdelay_$slice $entry [lateness [dict get $arrivals $slice] [dict get $arrivals mean_clk_core]]
  }
  set arrivals [measure]
}

# Measure the delay of a chain stage on the longest chain
set longest ""
dict for {name entry} $chains {
  if {$longest eq "" || [lindex $entry 1] > [lindex [dict get $chains $longest] 1]} {
    set longest $name
  }
}
set count [lindex [dict get $chains $longest] 1]
if {$count > 1} {
  set longest [string map {\\ ""} $longest]
  set first [get_property [get_pins ${longest}_0/A] arrival_max_rise]
  set last [get_property [get_pins ${longest}_[expr {$count - 1}]/Y] arrival_max_rise]
  set stage_delay [expr {($last - $first) / $count}]
}
puts [format "cts: %.1f ps a chain stage at the slow corner" $stage_delay]

# Balance the groups
# Each group then gets a chain in front of its gate or leaf that brings it to the latest group of its
# clock, corrected twice on the measured arrivals.
foreach clock {clk_core clk_reg} {
  set names {}
  dict for {name entry} $groups {
    if {[lindex $entry 0] eq $clock} {
      lappend names $name
    }
  }
  dict set target $clock [latest_of $arrivals $names]
}
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  dict for {name entry} $groups {
    lassign $entry clock iterm
    incr changed [correct_chain clkdelay_$name $iterm [lateness [dict get $arrivals $name] [dict get $target $clock]]]
  }
  dict for {slice entry} $branches {
    incr changed [correct_chain clkdelay_$slice $entry [lateness [dict get $arrivals $slice] \
      [dict get $arrivals mean_clk_core]]]
  }
  set arrivals [measure]
  puts "cts: balance round [expr {$round + 1}] changed $changed chains"
  if {!$changed} {
    break
  }
}
global_connect

# Report the balance
# Port registers count against the mean of all registers of their clock, at the slow corner from the
# late and at the fast corner from the early arrival, each scaled back by its derate. Sign-off allows
# each 5% of its clock's period.
set buffers 0
dict for {name entry} $chains {
  incr buffers [lindex $entry 1]
}
puts "cts: [dict size $chains] delay chains with $buffers buffers"
dict for {slice entry} $branches {
  puts [format "cts: %s branch of %d delay buffers, port registers late by %.1f ps" $slice \
    [chain_length clkdelay_$slice] [lateness [dict get $arrivals $slice] [dict get $arrivals mean_clk_core]]]
}
proc report_port_spread {} {
  global port_registers clock_pins
  foreach clock {clk_core clk_reg} {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach {property derate corner} {arrival_max_rise 1.05 SS arrival_min_rise 0.95 FF} {
      set all [dict get $clock_pins $clock]
      set mean [expr {[mean_of $all $property] / $derate}]
      set low 1e9
      set high -1e9
      set count 0
      set over 0
      foreach pin $all {
        if {![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
          continue
        }
        set value [expr {[get_property $pin $property] / $derate}]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        incr count
        if {abs($value - $mean) > $limit} {
          incr over
        }
      }
      puts [format "cts: %s %s port registers %.1f to %.1f ps, mean of all registers %.1f ps, %d of %d more than %.1f ps off" \
        $clock $corner $low $high $mean $over $count $limit]
    }
  }
}
report_port_spread

# Read the constraints again on the built tree
# The port budgets now refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
# Derate the slices' early output delays to the flat figures
# The slice's timing model has one delay table an arc, near the late arrival, so hold from its outputs
# read 12 ps (FF) to 24 ps (SS) better here than in the flat netlist. Repair sees those arcs 11% faster,
# which matches the flat early delays at both corners.
set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
# Leave scan_en and test_mode free, so that the shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance
repair_design
puts "cts: design repaired"

# Repair setup and hold at the slow and fast corners together
# Allow hold buffers on up to 35% of the cells, because every north-edge input and every scan input
# between clock gate groups needs some. Free the kit's delay cells for it, so that a long hold gap takes
# one cell instead of a string of buffers in the crowded north end.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_timing -setup -hold -setup_margin 10 -hold_margin 8 -repair_tns 100 -max_buffer_percent 35
# Win back the setup that the hold buffers took, without removing any of them
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
# Mend the slews of long wires whose buffers the setup repair took out
# The delay cells are barred again here, or the repair uses them as wire buffers.
set_dont_use $hold_cells
repair_design -slew_margin 25
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 8 -max_buffer_percent 35
puts "cts: timing repaired"

# Buffer long wires into the slices
# The repairs leave alone the scan wires that run up to 190 um from the spine into the north slices,
# whose slew reached 341 ps after detailed routing, and their buffer removal takes out buffers set
# there before them. Each slice input more than 100 um from its driver now gets a BUFx4 halfway along,
# which legalization moves out of any slice it falls in. The global route stage keeps every buffer.
set slice_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_buffers 0
foreach slice [dict keys $branches] {
  foreach iterm [[$block findInst $slice] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set from [$driver getBBox]
    set to [$iterm getBBox]
    if {abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin]) > 100 * $dbu} {
      set buffer [odb::dbInst_create $block $slice_buffer slicebuf_$slice_buffers]
      set out [odb::dbNet_create $block slicebuf_net_$slice_buffers]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $iterm connect $out
      $buffer setLocation [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}] \
        [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]
      $buffer setPlacementStatus PLACED
      incr slice_buffers
    }
  }
}
puts "cts: $slice_buffers buffers on long wires into the slices"

# Legalize
# optimize_mirroring is left out here: on one placed database it mirrored 13,235 to 13,240 cells from run
# to run, at one thread as at twelve, so that no two rebuilds of the top matched.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_port_spread
report_clock_skew -digits 1 > $out_dir/reports/cts_skew.txt
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
