# Top post-route repair

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set step $::env(ECO_STEP)
file mkdir $out_dir/reports
set views $::env(SLICE_VIEWS)
read_lef $::env(SLICE_LEF)
foreach corner $corners {
  read_liberty -corner $corner $views/hre_slice_$corner.lib
}
if {$step eq "repair"} {
  read_db $out_dir/route.odb
} else {
  read_db $out_dir/eco_repair.odb
}
set block [ord::get_db_block]

source $::env(FLOW_DIR)/top_constraints.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_constraints
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.11

# List each net's pins with their cells' masters and places
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
  }]]
}

# Count the congested places of a global route, in its report and among the router's markers
# The router writes the report only when a route leaves congestion.
proc congested_places {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report r]
    set count [regexp -all {violation type} [read $file]]
    close $file
  }
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    set count [expr {max($count, [$category getMarkerCount])}]
  }
  return $count
}
source $::env(FLOW_DIR)/top_port_hold.tcl

# Walk back from a chain pin to the scan flop that drives it, through buffers and delay cells
# Returns {flop pin}, where pin is the load that the flop's own net feeds on the way, or nothing when a
# slice drives the chain.
proc chain_driver {load} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$load getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst $load]
    }
    # A chain that a slice ends is the slice's own, and its sign-off covers it.
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "eco: the chain passes [$inst getName] ($master)"
    }
    set load [$inst findITerm A]
  }
  error "eco: no scan flop within 32 cells of [[$load getNet] getName]"
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# Move the last flop that is no synchronizer's first stage to the end of each chain that ends on one
proc restitch_chain_ends {report_file} {
  set block [ord::get_db_block]
  set last_names [dict create]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set found [chain_driver $bterm]
    if {$found eq ""} {
      continue
    }
    lassign $found flop tail
    # Collect the trailing first stages, each with the pin that its own net feeds toward the end
    set stages {}
    while {[regexp {sync.*\.stage1} [$flop getName]]} {
      lappend stages $flop
      set found [chain_driver [$flop findITerm SI]]
      if {$found eq ""} {
        error "eco: chain $chain holds only synchronizer first stages"
      }
      lassign $found flop -
    }
    if {![llength $stages]} {
      continue
    }
    # flop is the last one that is no first stage: W -> flop -> stages (last first) -> tail
    set first_stage [lindex $stages end]
    set from_before [[$flop findITerm SI] getNet]
    set from_flop [[$first_stage findITerm SI] getNet]
    set from_end [$tail getNet]
    move_pin [$first_stage findITerm SI] $from_before
    move_pin [$flop findITerm SI] $from_end
    move_pin $tail $from_flop
    puts "eco: chain $chain ended on [llength $stages] synchronizer first stages, now ends on [$flop getName]"
    dict set last_names $chain [$flop getName]
    incr moved
  }
  puts "eco: $moved chains moved off a synchronizer's first stage"

  # Bring the flow's chain report up to date, for the checks that compare the netlist with it
  if {$moved} {
    set channel [open $report_file r]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set channel [open $report_file w]
    foreach line $lines {
      if {[regexp {^chain ([0-9]+) } $line -> chain] && [dict exists $last_names $chain]} {
        regexp -indices { last (\S+)} $line -> range
        # Names in the database already carry the netlist's escapes, as the stitching wrote them.
        set line [string replace $line {*}$range [dict get $last_names $chain]]
      }
      puts $channel $line
    }
    close $channel
  }
}

# Put delay buffers in front of the clock pins of clk_core port registers that lead the mean too far
# Leads are read at the slow corner from the late arrival, scaled back by its derate, against the mean of
# every clk_core register of the top, as sign-off's clocks check reads them.
proc delay_early_port_registers {limit} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set clock_pins [dict create]
  foreach cell [all_registers -clock clk_core -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set clock_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_core_n}} {
      lappend inputs $port
    }
  }
  set port_registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clock_pins $name]} {
      dict set port_registers $name 1
    }
  }
  set added 0
  set index 0
  foreach name [lsort [dict keys $port_registers]] {
    set pin [dict get $clock_pins $name]
    for {set count 0} {$count < 3} {incr count} {
      set sum 0.0
      dict for {other other_pin} $clock_pins {
        set sum [expr {$sum + [get_property $other_pin arrival_max_rise]}]
      }
      set lead [expr {($sum / [dict size $clock_pins] - [get_property $pin arrival_max_rise]) / 1.05}]
      if {$lead <= $limit} {
        break
      }
      if {$count == 0} {
        puts [format "eco: %s leads the mean by %.1f ps" $name $lead]
      }
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      set buffer clkdelay_port_${index}
      # The command appends a number to both names and returns the new instance.
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name $buffer -net_name $buffer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr index
      incr added
    }
    if {$count} {
      set sum 0.0
      dict for {other other_pin} $clock_pins {
        set sum [expr {$sum + [get_property $other_pin arrival_max_rise]}]
      }
      set lead [expr {($sum / [dict size $clock_pins] - [get_property $pin arrival_max_rise]) / 1.05}]
      puts [format "eco: %s now leads by %.1f ps after %d delay buffers" $name $lead $count]
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  puts "eco: [dict size $port_registers] clk_core port registers, $added delay buffers added"
}

# Return how late each slice's registers are against the top's mean, in ps, per corner
# A slice's registers count at its clock pin's arrival plus the mean latency that its view gives, as the
# flat reference offset counts them.
proc slice_lateness {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set lateness [dict create]
  dict for {corner top_mean} $means {
    set file [open $::env(SLICE_VIEWS)/hre_slice_$corner.latency r]
    set line [gets $file]
    close $file
    if {![regexp {^mean_ps ([0-9.]+) } $line -> latency]} {
      error "eco: no mean latency in hre_slice_$corner.latency: $line"
    }
    foreach slice [get_cells u_slice*] {
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [get_full_name $slice]/clk_core] vertices] 0] rise 1]
      if {![dict exists $arrivals clk_core $corner]} {
        error "eco: no clk_core arrival at [get_full_name $slice]/clk_core at $corner"
      }
      dict set lateness [get_full_name $slice] $corner \
        [expr {([dict get $arrivals clk_core $corner] - $top_mean) * 1e12 + $latency}]
    }
  }
  return $lateness
}

# Return the delay from a cell's input A to its output Y, in ps, per corner
proc stage_delays {name} {
  sta::worst_slack_cmd max
  set delays [dict create]
  set in [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/A] vertices] 0] rise 1]
  set out [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/Y] vertices] 0] rise 1]
  dict for {corner time} [dict get $out clk_core] {
    dict set delays $corner [expr {($time - [dict get $in clk_core $corner]) * 1e12}]
  }
  return $delays
}

# Bring each slice's registers back to the top's mean on the extracted wires
# The tree stage balances each slice's branch against the mean of the top's registers on wire estimates,
# and the routed branches came out earlier than the top's registers: in T21 by 2.5 to 14.9 ps at SS and
# by up to 17.2 ps at FF, so the flat reference sat 6.8 ps ahead of the top's mean and the repair below
# aimed every stream input that far above the constraints. Each branch's delay chain, a string of BUFx4
# between the branch's start and end buffers, now gets up to two more stages and its stages' thresholds
# set, so that the worse of the two corners' lateness is least. The thresholds scale the two corners
# unlike each other, which lets the chain meet both: on T21's u_slice2 a stage took 24.2 ps at SS and
# 14.1 ps at FF at low threshold, 6.6 and 2.1 ps more at regular and 3.5 and 1.0 ps less at super-low.
# Each threshold's step is measured on the chain's last stage, swapped in place. A branch that comes out
# late can lose time only by thresholds; no stage is taken out.
proc rebalance_slice_branches {} {
  set before [slice_lateness]
  for {set round 1} {$round <= 3} {incr round} {
    set changed [rebalance_round]
    puts "eco: slice branch round $round changed $changed chains"
    if {!$changed} {
      break
    }
  }
  dict for {slice corners} [slice_lateness] {
    puts [format "eco: %s registers late by %.1f ps at SS and %.1f ps at FF, were %.1f and %.1f" $slice \
      [dict get $corners SS] [dict get $corners FF] [dict get $before $slice SS] [dict get $before $slice FF]]
  }
}

# Bring each slice's chain to its best thresholds and length once, and return how many chains changed
proc rebalance_round {} {
  set block [ord::get_db_block]
  set thresholds {SL L R}
  set before [slice_lateness]
  set changed 0
  foreach slice [lsort [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
    # Find the chain's stages in order, from the start buffer to the end buffer
    set stages {}
    set iterm [[$block findInst clkbranch_${slice}_end] findITerm A]
    while 1 {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match clkdelay_${slice}_* [$driver getName]]} {
        break
      }
      set stages [linsert $stages 0 $driver]
      set iterm [$driver findITerm A]
    }
    if {![llength $stages]} {
      error "eco: $slice has no delay chain on its clock branch"
    }
    set counts [dict create SL 0 L 0 R 0]
    foreach inst $stages {
      if {![regexp {^BUFx4_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> threshold]} {
        error "eco: [$inst getName] is a [[$inst getMaster] getName], no BUFx4 chain stage"
      }
      dict incr counts $threshold
    }

    # Measure the last stage at each threshold
    set probe [lindex $stages end]
    set original [[$probe getMaster] getName]
    set delays [dict create]
    foreach threshold $thresholds {
      replace_cell [$probe getName] BUFx4_ASAP7_75t_$threshold
      dict set delays $threshold [stage_delays [$probe getName]]
    }
    replace_cell [$probe getName] $original

    # Choose the added stages and the count of each threshold
    set best {}
    set best_error 1e9
    set best_changes 0
    set count [llength $stages]
    for {set added 0} {$added <= 4} {incr added} {
      for {set fast 0} {$fast <= $count + $added} {incr fast} {
        for {set slow 0} {$fast + $slow <= $count + $added} {incr slow} {
          set error 0.0
          foreach corner {SS FF} {
            set low [dict get $delays L $corner]
            set late [expr {[dict get $before $slice $corner] + $added * $low \
              + ($fast - [dict get $counts SL]) * ([dict get $delays SL $corner] - $low) \
              + ($slow - [dict get $counts R]) * ([dict get $delays R $corner] - $low)}]
            set error [expr {max($error, abs($late))}]
          }
          set changes [expr {$added + abs($fast - [dict get $counts SL]) + abs($slow - [dict get $counts R])}]
          if {$error < $best_error - 0.25 || ($error < $best_error + 0.25 && $changes < $best_changes)} {
            set best [list $added $fast $slow]
            set best_error $error
            set best_changes $changes
          }
        }
      }
    }
    lassign $best added fast slow

    # Add the stages in front of the end buffer, then swap the fewest thresholds to the chosen counts
    set end [[$block findInst clkbranch_${slice}_end] findITerm A]
    lassign [[$end getInst] getLocation] x y
    for {set stage 0} {$stage < $added} {incr stage} {
      set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
        -load_pins [get_pins clkbranch_${slice}_end/A] -buffer_name clkdelay_${slice}_eco \
        -net_name clkdelay_${slice}_eco -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      lappend stages $inst
      dict incr counts L
    }
    set target [dict create SL $fast R $slow L [expr {[llength $stages] - $fast - $slow}]]
    foreach inst $stages {
      regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> threshold
      if {[dict get $counts $threshold] <= [dict get $target $threshold]} {
        continue
      }
      foreach other $thresholds {
        if {[dict get $counts $other] < [dict get $target $other]} {
          replace_cell [$inst getName] BUFx4_ASAP7_75t_$other
          dict incr counts $threshold -1
          dict incr counts $other
          break
        }
      }
    }
    if {$best_changes} {
      incr changed
      puts [format "eco: %s branch of %d delay buffers, %d super-low and %d regular threshold, %d added" \
        $slice [llength $stages] $fast $slow $added]
    }
  }
  return $changed
}

# Drive a pin of each slice from a buffer beside it
proc buffer_slice_pins {pin_name} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hre_slice"} {
      continue
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [$inst getName]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$pin_name] \
      -buffer_name ${name}_${pin_name}_buffer -net_name ${name}_${pin_name} -location [list $x $y]
    incr added
  }
  puts "eco: $added buffers set at the slices' $pin_name pins"
}

if {$step eq "repair"} {
  # Time and repair on the extracted wires
  # The resizer times the nets that it changes without their wires (EST-0027), because its estimate from
  # the global routes stops at guides that the detailed route left short of some pins (RSZ-0074). The
  # second session extracts the new wires and reports on them.
  read_extracted eco_route
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_drv_before.txt

  # Note every cell's master and every net's pins
  # Only the nets whose pins the repair changes or moves are routed again globally.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set before [$net getName] [net_pins $net]
    }
  }
  set congestion $out_dir/reports/eco_congestion.rpt
  file delete $congestion
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -start_incremental

  # End no scan chain on a synchronizer's first stage
  # The stitching moves such a flop back one place only, so in T15 chain 167 ended on
  # u_reg_cdc.u_sync_acknowledge.stage1 behind u_reg_cdc.u_sync_core_reset_flag.stage1, and sign-off's
  # crossings check failed: a first stage must feed one flop of its own clock and nothing else. The
  # last flop of the chain that is no first stage moves to the chain's end; the repair below times the
  # new shift paths, and the changed nets are routed again with the rest.
  restitch_chain_ends $out_dir/reports/scan_chains.txt

  # Bring the slices back to the top's mean, then aim the stream inputs and core outputs by what is left
  # of the flat reference offset
  rebalance_slice_branches
  read_constraints 1

  # Bring early port registers into the port window
  # A chain's first flop is a port register in func, where scan_in has an input delay, and a receive stage
  # there is clocked ahead of the mean with its stream group. The stream lead leaves no room for that
  # flop's own place in its group: in T21 two such flops led the mean by 53.2 ps at SS in sign-off,
  # against a 47.1 ps window. Each port register that leads by more than the window less 6 ps, which
  # covers the new route, gets a delay buffer in front of its clock pin, up to three. The repair below
  # times the moved flop's paths.
  delay_early_port_registers [expr {0.05 * [get_property [get_clocks clk_core] period] - 6.0}]

  # Drive each slice's rst_core_n from a buffer beside the pin
  # The slice takes its reset pin into hold cells at its edge and leaves little of its 40% share of the
  # period spare. In flat timing of T21 the slow edge of a long top wire at u_slice1's pin took that
  # slice's part of the path to 381.3 ps, against 376.5. With a buffer at the pin the wire and its slow
  # edge stay on the top's side, which uses 338.7 of its 564.7 ps there.
  buffer_slice_pins rst_core_n

  # Delay rst_core_n into the core reset synchronizer's first flop
  # The pin has no input delay in func, so the repair sees no hold there, but it is an input of clk_core
  # in shift, where flat timing of T21c read -3.63 ps of hold at SS into this flop. A delay cell beside
  # the flop covers it and leaves the gate that asserts the core reset as fast as before.
  set sync_pin [get_pins {u_core_reset_sync.u_sync.stage1$_DFF_P_/D}]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $sync_pin]] getLocation] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $sync_pin -buffer_name sync_delay \
    -net_name sync_delay -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "eco: delay cell set in front of u_core_reset_sync.u_sync.stage1"

  # Repair slew, capacitance and timing on the extracted wires
  # Existing buffers are kept, because removing one reroutes every net around it. The kit's delay cells
  # are freed for the hold repair alone: the slew repair took HB1xp67 as a wire buffer on the scan wires
  # into the slices, and their slew rose to 595 ps after routing.
  # Keep slew 10% under the limit: T12's repair left u_reg_cdc.command_addr[2] under 250 ps, and
  # sign-off read 253.8 ps there.
  repair_design -slew_margin 10
  puts "eco: design repaired"
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  # Aim 10 ps above hold, because the second session routes every net again: repaired to +5.0 ps here,
  # the worst hold came out at +0.4 ps at FF after the new route, on a stream input register.
  repair_timing -hold -hold_margin 10 -skip_buffer_removal -max_buffer_percent 5
  puts "eco: timing repaired"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/eco_drv_repaired.txt

  # Set new hold cells of stream inputs beside their flops
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend new_cells [$inst getName]
    }
  }
  count_port_hold_cells
  move_port_hold_cells $new_cells

  # Set every new delay cell beside its one load
  # The repair times a net that it makes without a wire, so a delay cell set near its driver looks fast.
  # In T15's first repairs hold10069 (HB4xp67) stood at tx3_tready's input buffer and drove 5.4 fF to
  # the logic of port 3's output clock gate: 158 ps at SS, and setup there came out at -53.9 ps.
  set beside 0
  foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]
        || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength $loads] == 1} {
      $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      incr beside
    }
  }
  puts "eco: $beside new delay cells set beside their one load"

  # Legalize only new and resized cells
  # Every other cell is locked, and each new or resized cell keeps a site clear on both sides. A cell set
  # hard against a routed neighbour can leave that neighbour's pin without an access point (DRT-1231).
  set unchanged {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    } else {
      dpl::set_padding_inst $inst 1 1
      incr changed
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $changed new or resized cells legalized"

  # Route the changed nets again globally
  # Nets whose wires the repair has already taken off count as well.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [congested_places $congestion]
  if {$overflow > 0} {
    error "eco: incremental global route left $overflow congested places, see $congestion"
  }
  global_connect
  puts "eco: $rerouted changed nets routed again globally"
  write_db $out_dir/eco_repair.odb
  puts "eco: wrote $out_dir/eco_repair.odb"
  exit
}

# Take every signal wire off and route again from the guides
# A detailed route on the routed top, started in a session of its own, routes every net again from its
# guide beside the old wires: it reached 532,000 violations at 40% of its first pass and then stopped on
# a pin without access point (DRT-1231) of a net that the repair had not touched. The guides, which the
# incremental global route has brought up to date for the changed nets, route clean on their own.
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
}
puts "eco: $freed wires taken off"

# Route in detail
# The stage fails unless the router ends with no violation.
detailed_route -output_drc $out_dir/reports/eco_route_drc.rpt -output_maze $out_dir/reports/eco_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route done with $violations violations"
if {$violations > 0} {
  write_db $out_dir/eco_failed.odb
  error "eco: $violations violations left, see $out_dir/reports/eco_route_drc.rpt"
}
check_antennas -report_file $out_dir/reports/eco_antennas.txt
global_connect
write_db $out_dir/eco.odb
puts "eco: wrote $out_dir/eco.odb"

# Report on extracted wires as in the functional mode
read_extracted eco
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
report_clock_skew -digits 1 > $out_dir/reports/eco_skew.txt
source $::env(FLOW_DIR)/report.tcl
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1 \
    > $out_dir/reports/eco_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1 \
    > $out_dir/reports/eco_hold_$corner.txt
}
report_tns -digits 1
puts "eco: reported"
