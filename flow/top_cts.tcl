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
# rst_core_n is asynchronous in the functional mode, with no input delay, so its loads are left out too.
set regular_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode rst_core_n}} {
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

# Find the stream registers
# The receive stages of every port and the registers that take tx*_tready are clocked ahead of the mean
# arrival. Their input budgets count from a register near the mean with no common clock path, so the 5%
# derates act on both whole clock paths, and every picosecond that the capture comes earlier saves the
# same in hold delay at the pin. The receive stages move with their input registers, because a stage
# one hop up the spine holds by as little as 8.5 ps at FF on a balanced tree.
set stream_registers [dict create]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^g_port\[[0-3]\]\.u_rx\.} $name] && ![string match ICG* [get_property $cell ref_name]]} {
    dict set stream_registers $name 1
  }
}
foreach pin [get_fanout -from [get_ports tx*_tready] -endpoints_only -flat -trace_arcs enabled] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $register_cells [get_full_name $cell]] && ![string match ICG* [get_property $cell ref_name]]} {
    dict set stream_registers [get_full_name $cell] 1
  }
}
puts "cts: [dict size $stream_registers] stream registers"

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
# gated branch stays short. A gate whose registers are all stream registers makes a stream group, and
# ungated stream registers are clustered apart from the others. The slices are taken off the clock net
# and fed later.
set leaf_square [expr {30 * $dbu}]
set groups [dict create]
set stream_groups [dict create]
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
      set stream 1
      foreach sink $sinks {
        if {![dict exists $stream_registers [string map {\\ ""} [$sink getName]]]} {
          set stream 0
        }
      }
      if {$stream} {
        dict set stream_groups [$inst getName] 1
      }
      incr gates
    } else {
      lassign [$inst getLocation] x y
      set stream [dict exists $stream_registers [string map {\\ ""} [$inst getName]]]
      dict lappend loose [list [expr {$x / $leaf_square}] [expr {$y / $leaf_square}] $stream] $iterm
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
    if {[lindex $square 2]} {
      dict set stream_groups $name 1
    }
    incr leaf
  }
  puts "cts: $clock has [expr {$gates + $leaf}] groups, $moved gates moved to their registers, $leaf leaves"
}
puts "cts: [dict size $stream_groups] stream groups"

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
# builds the tap's net out to them. Stream groups get taps of their own beside the others, so that
# their branch leaves the trunk ahead of the other taps' delay chains.
set taps [dict create]
dict for {name entry} $groups {
  lassign $entry clock iterm
  lassign [[$iterm getInst] getLocation] x y
  dict lappend taps [list $clock [nearest_stop $clock $x $y] [dict exists $stream_groups $name]] $name
}
set tap_nets {}
dict for {key names} $taps {
  lassign $key clock stop stream
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[[lindex [dict get $groups $name] 1] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  set tap clktap_${clock}_$stop[expr {$stream ? "_stream" : ""}]
  set net [add_clock_buffer BUFx8_ASAP7_75t_L $tap [lindex [dict get $trunk_nets $clock $stop] 0] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach name $names {
    [lindex [dict get $groups $name] 1] connect $net
  }
  lappend tap_nets [$net getName]
  puts "cts: tap $tap feeds $count groups"
}

# Feed each slice from the trunk stop level with its clock pin
# A BUFx4 starts the branch and a BUFx12 ends it, both next to the slice's clock pin, so that the wire
# from the trunk hangs on the trunk's own buffer as a tap's does. Driven by the BUFx4 from the trunk,
# that wire of up to 55 um extracted at half its estimated capacitance, and the south slices came out
# of routing 19 ps earlier against the top's registers than the tree had balanced them.
set branches [dict create]
foreach entry $slice_clocks {
  lassign $entry inst iterm
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set end_x [expr {$pin_x < [[$inst getBBox] xMax] - $dbu ? $pin_x - 4 * $dbu : $pin_x + 1 * $dbu}]
  set slice [$inst getName]
  lassign [dict get $trunk_nets clk_core [nearest_stop clk_core $pin_x $pin_y]] trunk_net stop_x stop_y
  set start [add_clock_buffer BUFx4_ASAP7_75t_L clkbranch_${slice}_start $trunk_net $end_x $pin_y]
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
# The chain's source is the net that fed the pin first. The first slow stages of a chain are regular
# threshold buffers, about a quarter slower than the low threshold ones, which trim a stream tap's
# chain in steps of a few picoseconds.
set chains [dict create]
proc set_chain {name iterm count {slow 0}} {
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
    set master [expr {$stage < $slow ? "BUFx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_L"}]
    set net [add_clock_buffer $master ${name}_$stage $net $x $y]
  }
  $iterm disconnect
  $iterm connect $net
  dict set chains $name [list $source $count $slow]
}
proc chain_length {name} {
  global chains
  return [expr {[dict exists $chains $name] ? [lindex [dict get $chains $name] 1] : 0}]
}
proc chain_slow {name} {
  global chains
  return [expr {[dict exists $chains $name] ? [lindex [dict get $chains $name] 2] : 0}]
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

# Bring the groups of a tap to a target by whole chain stages
# Groups whose arrivals without their chains lie within 6 ps of each other, over no more than half a
# stage, take one chain length from their mean lateness. Rounded one by one, neighbouring stages of a
# spine pipeline that arrive a few picoseconds apart on either side of a half stage got chains a stage
# apart, and their register-to-register paths then needed hold cells.
proc balance_tap_groups {names arrivals reference} {
  global stage_delay groups
  set bare {}
  foreach name $names {
    lappend bare [list $name [expr {[lateness [dict get $arrivals $name] $reference] \
      - [chain_length clkdelay_$name] * $stage_delay}]]
  }
  set clusters {}
  set cluster {}
  foreach entry [lsort -real -index 1 $bare] {
    set late [lindex $entry 1]
    if {[llength $cluster] && ($late - [lindex $cluster end 1] > 6.0 || $late - [lindex $cluster 0 1] > $stage_delay / 2.0)} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $entry
  }
  lappend clusters $cluster
  set changed 0
  foreach cluster $clusters {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / [llength $cluster]}]
    set count [expr {max(0, int(round(-$mean / $stage_delay)))}]
    foreach entry $cluster {
      set name [lindex $entry 0]
      if {$count != [chain_length clkdelay_$name]} {
        set_chain clkdelay_$name [lindex [dict get $groups $name] 1] $count
        incr changed
      }
    }
  }
  return $changed
}

# Trim a chain to a delay of the slow corner
# The chain takes the fewest stages that come within half a trim step of the delay, with as many slow
# stages as that needs.
proc trim_chain {name iterm delay} {
  global stage_delay slow_step
  set best {0 0}
  set best_error [expr {abs($delay)}]
  for {set count 1} {$count <= 24} {incr count} {
    for {set slow 0} {$slow <= $count} {incr slow} {
      set error [expr {abs($count * $stage_delay + $slow * $slow_step - $delay)}]
      if {$error < $best_error - $slow_step / 2.0} {
        set best [list $count $slow]
        set best_error $error
      }
    }
  }
  lassign $best count slow
  if {$count == [chain_length $name] && $slow == [chain_slow $name]} {
    return 0
  }
  set_chain $name $iterm $count $slow
  return 1
}

# Return the delay of a chain in the slow corner's figures
proc chain_delay {name} {
  global stage_delay slow_step
  return [expr {[chain_length $name] * $stage_delay + [chain_slow $name] * $slow_step}]
}

# Return an arrival moved earlier by some picoseconds of the slow corner
proc ahead_of {arrival lead} {
  lassign $arrival slow fast
  return [list [expr {$slow - $lead}] [expr {$fast - $lead * $fast / $slow}]]
}

# Derive the stream lead
# Each stream group is aimed ahead of the core clock's mean by the port window less a safety margin,
# less the spread of the group's port registers below its mean and half a trim step, so that the
# earliest stream register stays inside the window. The window is sign-off's 5% of the period about
# the mean, at the slow corner, where the same lead spans the most picoseconds. The margin covers the
# change from this stage's wire estimates to the extracted layout, which moved the stream port
# registers by up to 3 ps against the mean on this design.
set stream_margin 10.0
proc stream_lead {} {
  global stream_groups group_pins port_registers slow_step stream_margin
  set spread 0.0
  foreach name [dict keys $stream_groups] {
    set pins [dict get $group_pins $name]
    set mean [mean_of $pins arrival_max_rise]
    foreach pin $pins {
      if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        set spread [expr {max($spread, $mean - [get_property $pin arrival_max_rise])}]
      }
    }
  }
  set window [expr {0.05 * [get_property [get_clocks clk_core] period]}]
  return [expr {max(0.0, 1.05 * ($window - $stream_margin) - $spread - $slow_step / 2.0)}]
}

# Measure the delays of a low and a regular threshold chain stage
proc measure_stages {} {
  global chains stage_delay slow_step
  set fast_sum 0.0
  set fast_count 0
  set slow_sum 0.0
  set slow_count 0
  dict for {name entry} $chains {
    lassign $entry source count slow
    set name [string map {\\ ""} $name]
    for {set stage 1} {$stage < $count} {incr stage} {
      set delay [expr {[get_property [get_pins ${name}_$stage/Y] arrival_max_rise] \
        - [get_property [get_pins ${name}_$stage/A] arrival_max_rise]}]
      if {$stage < $slow} {
        set slow_sum [expr {$slow_sum + $delay}]
        incr slow_count
      } else {
        set fast_sum [expr {$fast_sum + $delay}]
        incr fast_count
      }
    }
  }
  if {$fast_count} {
    set stage_delay [expr {$fast_sum / $fast_count}]
  }
  if {$slow_count} {
    set slow_step [expr {$slow_sum / $slow_count - $stage_delay}]
  }
}

# Start from 20 ps a stage and 6 ps a slow stage, until the chains give the slow corner's figures
set_propagated_clock [all_clocks]
set stage_delay 20.0
set slow_step 6.0
set arrivals [measure]
set stream_taps [dict create]
dict for {key names} $taps {
  if {[lindex $key 2]} {
    dict set stream_taps $key $names
  }
}
set stream_pins 0
foreach name [dict keys $stream_groups] {
  incr stream_pins [llength [dict get $group_pins $name]]
}
set stream_share [expr {double($stream_pins) / [llength [dict get $clock_pins clk_core]]}]

# Balance the taps
# Every group of a tap gets the same chain in front of the tap, which brings the tap's registers to the
# latest tap of its clock. Each slice branch gets a chain that brings its port registers to the core
# clock's mean.
set target [dict create]
foreach clock {clk_core clk_reg} {
  set keys {}
  foreach key [dict keys $taps] {
    if {[lindex $key 0] eq $clock && ![lindex $key 2]} {
      lappend keys $key
    }
  }
  dict set target $clock [latest_of $arrivals $keys]
}
# Move the core clock's target later where a slice on its bare branch is not a stage ahead of it, so
# that every branch keeps a chain to correct. The stream registers draw the mean ahead of the others by
# their share of the lead, and the slices follow the mean.
set excess -1e9
dict for {slice entry} $branches {
  set excess [expr {max($excess, [lateness [dict get $arrivals $slice] [dict get $target clk_core]])}]
}
set shift [expr {$excess + $stage_delay + $stream_share * [stream_lead]}]
if {$shift > 0.0} {
  lassign [dict get $target clk_core] slow fast
  dict set target clk_core [list [expr {$slow + $shift}] [expr {$fast + $shift * $fast / $slow}]]
  puts [format "cts: core clock taps %.1f ps later for the slices" $shift]
}
for {set round 0} {$round < 2} {incr round} {
  dict for {key names} $taps {
    lassign $key clock stop stream
    if {!$stream} {
      correct_chain clkdelay_tap_${clock}_$stop [[$block findInst clktap_${clock}_$stop] findITerm A] \
        [lateness [dict get $arrivals $key] [dict get $target $clock]]
    }
  }
  dict for {slice entry} $branches {
    correct_chain clkdelay_$slice $entry [lateness [dict get $arrivals $slice] [dict get $arrivals mean_clk_core]]
  }
  set arrivals [measure]
}

# Place the stream taps
# Each stream tap's chain brings its latest group a full window ahead of the mean, so that every stream
# group stays ahead of the stream target once the other groups are balanced, and reaches it by a chain
# of its own.
set window [expr {0.05 * [get_property [get_clocks clk_core] period]}]
set early [expr {[lindex [dict get $arrivals mean_clk_core] 0] - 1.05 * $window}]
dict for {key names} $stream_taps {
  lassign $key clock stop
  set latest [tcl::mathfunc::max {*}[lmap name $names {lindex [dict get $arrivals $name] 0}]]
  trim_chain clkdelay_tap_${clock}_${stop}_stream [[$block findInst clktap_${clock}_${stop}_stream] findITerm A] \
    [expr {$early - $latest}]
}
set arrivals [measure]

measure_stages
puts [format "cts: %.1f ps a chain stage and %.1f ps more a slow stage at the slow corner" $stage_delay $slow_step]

# Balance the groups
# Each group then gets a chain in front of its gate or leaf that brings it to the latest group of its
# clock, or a stream group to the latest group of its tap, while the stream taps are trimmed again as
# the mean moves.
foreach clock {clk_core clk_reg} {
  set names {}
  dict for {name entry} $groups {
    if {[lindex $entry 0] eq $clock && ![dict exists $stream_groups $name]} {
      lappend names $name
    }
  }
  dict set target $clock [latest_of $arrivals $names]
}
# Once the chains settle, the stages that every group of a stream tap carries move into the tap's
# chain, and the groups settle again.
set stream_lead 1e9
set factored 0
for {set round 0} {$round < 8} {incr round} {
  set changed 0
  # Keep the least lead found so far, so that the stream groups settle.
  set stream_lead [expr {min($stream_lead, [stream_lead])}]
  set stream_target [lindex [ahead_of [dict get $arrivals mean_clk_core] $stream_lead] 0]
  dict for {key names} $taps {
    if {[lindex $key 2]} {
      foreach name $names {
        set late [expr {[lindex [dict get $arrivals $name] 0] - $stream_target}]
        incr changed [trim_chain clkdelay_$name [lindex [dict get $groups $name] 1] \
          [expr {[chain_delay clkdelay_$name] - $late}]]
      }
    } else {
      incr changed [balance_tap_groups $names $arrivals [dict get $target [lindex $key 0]]]
    }
  }
  dict for {slice entry} $branches {
    set late [lateness [dict get $arrivals $slice] [dict get $arrivals mean_clk_core]]
    incr changed [trim_chain clkdelay_$slice $entry [expr {[chain_delay clkdelay_$slice] - $late}]]
  }
  set arrivals [measure]
  measure_stages
  puts [format "cts: balance round %d changed %d chains, stream lead %.1f ps" [expr {$round + 1}] $changed $stream_lead]
  if {($changed && $round < 5) || $factored} {
    if {!$changed} {
      break
    }
    continue
  }
  set factored 1
  dict for {key names} $stream_taps {
    lassign $key clock stop
    set common [tcl::mathfunc::min {*}[lmap name $names {
      expr {[chain_length clkdelay_$name] - [chain_slow clkdelay_$name]}
    }]]
    if {$common > 0} {
      set name clkdelay_tap_${clock}_${stop}_stream
      set_chain $name [[$block findInst clktap_${clock}_${stop}_stream] findITerm A] \
        [expr {[chain_length $name] + $common}] [chain_slow $name]
      foreach name $names {
        set_chain clkdelay_$name [lindex [dict get $groups $name] 1] [expr {[chain_length clkdelay_$name] - $common}] \
          [chain_slow clkdelay_$name]
      }
      puts "cts: $common stages of every group of stream tap $stop moved into the tap's chain"
    }
  }
  set arrivals [measure]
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
  global port_registers stream_registers clock_pins
  foreach clock {clk_core clk_reg} {
    set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
    foreach {property derate corner} {arrival_max_rise 1.05 SS arrival_min_rise 0.95 FF} {
      set all [dict get $clock_pins $clock]
      set mean [expr {[mean_of $all $property] / $derate}]
      foreach kind {stream other} {
        set low 1e9
        set high -1e9
        set count 0
        set over 0
        foreach pin $all {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {![dict exists $port_registers $name] || [dict exists $stream_registers $name] != ($kind eq "stream")} {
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
        if {$count} {
          puts [format "cts: %s %s %s port registers %.1f to %.1f ps, mean of all registers %.1f ps, %d of %d more than %.1f ps off" \
            $clock $corner $kind $low $high $mean $over $count $limit]
        }
      }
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
