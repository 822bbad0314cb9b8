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

# Read the slices' insertion delay from their views
# A view written with an ideal clock has a zero minimum tree path and constraint arcs that count from
# its clock pin, so its maximum tree path is only the unbuffered clock net and must not be balanced.
proc view_insertion {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set start [string first {pin("clk_core")} $text]
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0} {
      error "cts: $path has no $kind on clk_core"
    }
    regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> value
    lappend delays $value
  }
  return $delays
}
set insertion [dict create]
set ideal_view 0
foreach corner $corners {
  lassign [view_insertion $views/hre_slice_$corner.lib] low high
  if {$low <= 0.0} {
    set ideal_view 1
  }
  dict set insertion $corner [expr {($low + $high) / 2.0}]
  puts [format "cts: slice view %s clock tree path %.1f to %.1f ps" $corner $low $high]
}
if {$ideal_view} {
  set insertion [dict create SS 0.0 FF 0.0]
  puts "cts: slice views have an ideal clock, balanced with no insertion delay"
}

# Read the constraints
read_sdc $::env(SDC)
source $platform/setRC.tcl
# Estimate clock wires on M5, where the tree is routed, instead of the kit's average of all layers.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# Take the slices' clock pins off the clock net
# The tree is built for the spine's registers alone, and each slice is then fed by a branch of its own
# whose delay is set against the registers that talk to it.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  [[$block findInst $slice] findITerm clk_core] disconnect
}

# Build the tree
# Route the clock nets without wider spacing, because the global router otherwise gives the rules up
# net by net in the crowded north end and starts its overflow passes again each time.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none
puts "cts: tree built"

# Find the root net, where the clock leaves the single buffered wire from its port
# The builder puts the ungated registers and the clock gates on trees of their own, so that net is the
# last one that every register's clock passes through.
set root_net [[$block findBTerm clk_core] getNet]
while {1} {
  set loads [lsearch -all -inline -not [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  set root_driver [[lindex $loads 0] getInst]
  set root_net [[$root_driver findITerm Y] getNet]
}
lassign [$root_driver getLocation] root_x root_y
puts "cts: root net [$root_net getName] with [llength $loads] loads"

# Find the spine registers that talk to each slice
# Walk from each stream, management and reset pin of the slice through logic to the nearest flops, back
# from its inputs and forward from its outputs.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc neighbour_flops {iterm direction} {
  set flops {}
  set seen [dict create]
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {$direction eq "back" && [$other isOutputSignal]} {
          if {[is_flop $inst]} {
            lappend flops $inst
            continue
          }
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        } elseif {$direction eq "forward" && [$other isInputSignal]} {
          if {[is_flop $inst]} {
            lappend flops $inst
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set facing [dict create]
foreach slice $slices {
  set flops {}
  foreach iterm [[$block findInst $slice] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[regexp {^(clk_core|scan_en|test_mode|scan_in|scan_out|VDD|VSS)} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend flops {*}[neighbour_flops $iterm [expr {[$iterm isInputSignal] ? "back" : "forward"}]]
  }
  # Database names escape their brackets, and the timer's names don't
  set names [lsort -unique [lmap inst $flops {string map {\\ ""} [$inst getName]}]]
  dict set facing $slice [lmap name $names {dict get $clock_pin_of $name}]
  puts "cts: $slice talks to [llength $names] spine registers"
}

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

# Put a chain of delay buffers in front of a buffer's input, replacing any chain named so before
proc set_delay_chain {prefix source sink count x y} {
  global block
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set input [$sink findITerm A]
  set net $source
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [add_clock_buffer BUFx4_ASAP7_75t_L ${prefix}_$stage $net $x $y]
  }
  $input disconnect
  $input connect $net
}

# Feed each slice from the tree's root
# A buffer next to the root starts the branch and a strong buffer next to the slice's clock pin ends it.
# Delay buffers go in front of the end buffer where a slice is early.
set branch [dict create]
foreach slice $slices {
  set iterm [[$block findInst $slice] findITerm clk_core]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set slice_box [[$block findInst $slice] getBBox]
  set end_x [expr {$pin_x < [$slice_box xMax] - $dbu ? $pin_x - 4 * $dbu : $pin_x + 1 * $dbu}]
  set start [add_clock_buffer BUFx12_ASAP7_75t_L clkbuf_${slice}_start $root_net $root_x $root_y]
  set end [add_clock_buffer BUFx24_ASAP7_75t_L clkbuf_${slice}_end $start $end_x $pin_y]
  $iterm connect $end
  dict set branch $slice [list $start [$block findInst clkbuf_${slice}_end] $end_x $pin_y 0]
}

# Measure the balance
# A slice is late by its pin's clock arrival plus its insertion delay less the mean arrival at the
# registers that talk to it, at the slow corner with late and the fast corner with early derates. The
# two corners are weighed alike, the fast one scaled to the slow one's delays. The new buffers are
# legalized first, since a moved buffer shifts its branch by up to 20 ps.
proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin $property]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc measure_balance {} {
  global slices facing insertion
  detailed_placement
  estimate_parasitics -placement
  set balance [dict create]
  foreach slice $slices {
    set pin [get_pins $slice/clk_core]
    set registers [dict get $facing $slice]
    set pin_slow [get_property $pin arrival_max_rise]
    set pin_fast [get_property $pin arrival_min_rise]
    set registers_slow [mean_arrival $registers arrival_max_rise]
    set registers_fast [mean_arrival $registers arrival_min_rise]
    set late_slow [expr {$pin_slow + [dict get $insertion SS] - $registers_slow}]
    set late_fast [expr {$pin_fast + [dict get $insertion FF] - $registers_fast}]
    set scale [expr {$registers_slow / $registers_fast}]
    dict set balance $slice [expr {($late_slow + $scale * $late_fast) / 2}]
    puts [format "cts: %s pin at %.1f / %.1f ps (SS / FF), its registers at %.1f / %.1f, slice late by %.1f / %.1f ps" \
      $slice $pin_slow $pin_fast $registers_slow $registers_fast $late_slow $late_fast]
  }
  return $balance
}
set_propagated_clock [all_clocks]
set balance [measure_balance]

# Delay the register tree where a slice is late even on its shortest branch
# Buffers between the root net and every register subtree delay every register and no slice branch. One
# BUFx4 stage with a single load takes about 24 ps at the slow corner.
set stage_delay 24.0
set worst_late [tcl::mathfunc::max {*}[dict values $balance]]
set root_stages [expr {max(0, int(round($worst_late / $stage_delay)))}]
if {$root_stages > 0} {
  set moved {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_u_slice*_start [[$iterm getInst] getName]]} {
      lappend moved $iterm
    }
  }
  set net $root_net
  for {set stage 0} {$stage < $root_stages} {incr stage} {
    set net [add_clock_buffer BUFx4_ASAP7_75t_L clkbuf_root_delay_$stage $net $root_x $root_y]
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: register tree delayed by $root_stages buffers"
  set balance [measure_balance]
}

# Delay each early slice branch, and correct the count twice on the measured balance
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach slice $slices {
    lassign [dict get $branch $slice] start end end_x end_y stages
    set step [expr {int(round(-[dict get $balance $slice] / $stage_delay))}]
    set count [expr {max(0, $stages + $step)}]
    if {$count == $stages} {
      continue
    }
    set_delay_chain clkbuf_${slice}_delay $start $end $count $end_x $end_y
    dict set branch $slice [list $start $end $end_x $end_y $count]
    puts "cts: $slice branch has $count delay buffers"
    set changed 1
  }
  if {!$changed} {
    break
  }
  set balance [measure_balance]
}
global_connect
set balance [measure_balance]
foreach slice $slices {
  puts [format "cts: %s branch of %d delay buffers, slice late by %.1f ps" $slice \
    [lindex [dict get $branch $slice] 4] [dict get $balance $slice]]
}

# Find a database instance by the timer's name, whose brackets the database escapes
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  }
  return $inst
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

# Give far clock sinks a buffer of their own
# The builder hangs a few lone registers, such as the core reset synchronizer and chain ends by the south
# edge, on a leaf whose buffer stands up to 130 um away, and their clock pins then miss the 60 ps slew
# limit at the typical corner. Sinks more than 40 um from their buffer or clock gate are grouped by
# 40 um squares, and each group gets a BUFx4 at its centre on the same net. The slices, which the timer
# counts among the registers, keep the branches made for them above.
set far_distance [expr {40 * $dbu}]
set far_groups [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm [file tail [get_full_name $pin]]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
    dict lappend far_groups [list [$net getName] [expr {$x / $far_distance}] [expr {$y / $far_distance}]] $iterm
  }
}
set far_buffers 0
dict for {key iterms} $far_groups {
  set net [$block findNet [lindex $key 0]]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set far_net [add_clock_buffer BUFx4_ASAP7_75t_L clkbuf_far_$far_buffers $net \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $far_net
  }
  incr far_buffers
}
detailed_placement
estimate_parasitics -placement
puts "cts: $far_buffers buffers for clock sinks far from their leaf"

# Find the registers on port paths
# Walk from every data port through buffers and inverters to the nearest flops: forward from inputs to a
# D pin, and back from outputs to a Q or QN pin. The scan enable, test mode and scan inputs are left out,
# because they are constants or shift-mode paths in the functional mode.
proc buffer_walk {net direction {depth 0}} {
  set flops {}
  for {} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[is_flop $inst] && $pin eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend flops {*}[buffer_walk [[$inst findITerm Y] getNet] forward [expr {$depth + 1}]]
        }
      } elseif {$direction eq "back" && [$iterm isOutputSignal]} {
        if {[is_flop $inst]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return $flops
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(clk_core|clk_reg|scan_en|test_mode|scan_in)} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]
  foreach inst [buffer_walk [$bterm getNet] $direction] {
    dict set port_registers [$inst getName] $inst
  }
}

# Move late port registers up the tree
# Port budgets count from the mean clock arrival, and every register on a port path must stand within
# 47 ps of it. A register that the tree clocks more than 25 ps late at the slow corner takes its clock
# from a net higher up, through plain buffers only, one level a round for as long as that brings it
# nearer the mean and keeps its clock slew under 75 ps at the slow corner. Where every sink of a clock
# buffer is such a register, the buffer moves instead, so that its wire to them stays as it is.
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![[[db_inst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    lappend core_pins $pin
  }
}
set mean [mean_arrival $core_pins arrival_max_rise]
set late_pins [dict create]
set early 0
dict for {name inst} $port_registers {
  set pin [get_pins "[string map {\\ ""} $name]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival < $mean - 25.0} {
    incr early
  } elseif {$arrival > $mean + 25.0} {
    dict set late_pins [$inst findITerm CLK] [list $pin [expr {$arrival - $mean}]]
  }
}
set movers [dict create]
dict for {clock entry} $late_pins {
  lassign $entry pin late
  set mover $clock
  set driver [net_driver [$clock getNet]]
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set shared 0
    foreach sink [[$clock getNet] getITerms] {
      if {[$sink isInputSignal] && ![dict exists $late_pins $sink]} {
        set shared 1
      }
    }
    if {!$shared} {
      set mover [[$driver getInst] findITerm A]
    }
  }
  if {![dict exists $movers $mover]} {
    dict set movers $mover [list $pin [$mover getNet] $late 1]
  }
}
for {set level 0} {$level < 3} {incr level} {
  set moved {}
  dict for {mover entry} $movers {
    lassign $entry pin best_net best active
    set driver [net_driver [$mover getNet]]
    if {!$active || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set movers $mover [list $pin $best_net $best 0]
      continue
    }
    set net [[[$driver getInst] findITerm A] getNet]
    $mover disconnect
    $mover connect $net
    lappend moved $mover
  }
  if {![llength $moved]} {
    break
  }
  estimate_parasitics -placement
  foreach mover $moved {
    lassign [dict get $movers $mover] pin best_net best active
    set late [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($late) < abs($best) && [get_property $pin slew_max] < 75.0} {
      dict set movers $mover [list $pin [$mover getNet] $late [expr {$late > 25.0}]]
    } else {
      dict set movers $mover [list $pin $best_net $best 0]
    }
  }
}
dict for {mover entry} $movers {
  lassign $entry pin best_net best
  if {[$mover getNet] ne $best_net} {
    $mover disconnect
    $mover connect $best_net
  }
}
estimate_parasitics -placement
dict for {mover entry} $movers {
  set pin [lindex $entry 0]
  set clock [[db_inst [get_full_name [get_cells -of_objects $pin]]] findITerm CLK]
  puts [format "cts: port register %s was %.1f ps late, now %.1f ps" [get_full_name $pin] \
    [lindex [dict get $late_pins $clock] 1] [expr {[get_property $pin arrival_max_rise] - $mean}]]
}
puts [format "cts: %d port registers, %d late clock pins or buffers moved, %d early registers left (mean %.1f ps)" \
  [dict size $port_registers] [dict size $movers] $early $mean]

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
foreach slice $slices {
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
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set balance [measure_balance]
report_clock_skew -digits 1 > $out_dir/reports/cts_skew.txt
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/cts.odb
puts "cts: wrote $out_dir/cts.odb"
