# Scan chain stitching

# Chains run from scan_in[i] to scan_out[i], one clock domain at a time. SDFH has only QN, so every flop
# inverts the shifted data. Expects scan_first_chain, scan_chain_count and scan_max_length, and
# optionally scan_domain_chains, a list of {clock port, chain index} for domains kept on chains of their
# own.
set block [ord::get_db_block]

# Find the clock port behind a flop, and the first clock gate on the way
# Walks back through buffers, inverters and clock gates, and returns {port gate}, with an empty gate for
# an ungated flop.
proc clock_source {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order points by nearest neighbour, from the one nearest a start point
# Each item is {x y ...}. Returns the items in tour order.
proc nearest_tour {items start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    set items [lreplace $items $best $best]
    lassign $item x y
  }
  return $order
}

# Collect the scan flops by clock domain and clock gate
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set found [clock_source [$inst findITerm CLK]]
  if {$found eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lassign $found source gate
  lassign [$inst getLocation] x y
  if {![dict exists $domains $source $gate]} {
    dict set domains $source $gate {}
  }
  dict set domains $source $gate [linsert [dict get $domains $source $gate] end [list $x $y $inst]]
}

# Assign chain indices to each domain
if {![info exists scan_domain_chains]} {
  set scan_domain_chains {}
}
set plans {}
set free_chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  lappend free_chains $chain
}
foreach {source chain} $scan_domain_chains {
  if {![dict exists $domains $source]} {
    error "scan: no flops on $source"
  }
  lappend plans [list $source [list $chain]]
  set free_chains [lsearch -all -inline -not $free_chains $chain]
}
foreach source [dict keys $domains] {
  if {[lsearch -index 0 $plans $source] < 0} {
    if {[llength $plans] != [llength $scan_domain_chains] / 2} {
      error "scan: more than one clock domain without chains of its own"
    }
    lappend plans [list $source $free_chains]
  }
}

# Order each domain's flops gate by gate, and cut the chains
# A chain crosses from one clock gate's branch to another only where a gate's flops end. Flops on one
# branch are clocked within a few ps of each other, so the shift path between them needs no hold delay,
# while two branches can differ by tens of ps. The gates follow each other by nearest centroid from the
# west edge, and the flops of a gate by nearest neighbour.
set report [open $::env(OUT_DIR)/reports/scan_chains.txt w]
set longest 0
set crossings 0
set end_wire 0
foreach plan $plans {
  lassign $plan source chains
  set groups {}
  dict for {gate flops} [dict get $domains $source] {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $flops {
      set sum_x [expr {$sum_x + [lindex $flop 0]}]
      set sum_y [expr {$sum_y + [lindex $flop 1]}]
    }
    set count [llength $flops]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate $flops]
  }
  set die [$block getDieArea]
  set x [$die xMin]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set sequence {}
  set gate_of [dict create]
  foreach group [nearest_tour $groups $x $y] {
    lassign $group - - gate flops
    foreach flop [nearest_tour $flops $x $y] {
      lappend sequence [lindex $flop 2]
      dict set gate_of [lindex $flop 2] $gate
      lassign $flop x y
    }
  }

  set count [llength $chains]
  set length [expr {int(ceil([llength $sequence] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no ports for chain $chain"
    }
    set part [lrange $sequence [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set members $part

    # End the chain on its flop nearest the scan_out pin
    # That flop's output is also timed in the functional mode, against the pin's output budget, so its
    # wire to the pin stays short. Moving it costs at most one more step between gates.
    set pin_box [$scan_out getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest 0
    set nearest_distance -1
    set position 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $position
        set nearest_distance $distance
      }
      incr position
    }
    lassign [[lindex $members 0] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < abs([lindex [[lindex $members end] getLocation] 0] - $pin_x) + \
        abs([lindex [[lindex $members end] getLocation] 1] - $pin_y)} {
      set members [lreverse $members]
      set nearest [expr {[llength $members] - 1 - $nearest}]
    }
    lappend members [lindex $members $nearest]
    set members [lreplace $members $nearest $nearest]
    set end_wire [expr {max($end_wire, $nearest_distance)}]

    # End no chain on a synchronizer's first stage
    if {[llength $members] > 1 && [regexp {sync.*\.stage1} [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set changes 0
    for {set position 1} {$position < [llength $members]} {incr position} {
      if {[dict get $gate_of [lindex $members $position]] ne [dict get $gate_of [lindex $members $position-1]]} {
        incr changes
      }
    }
    incr crossings $changes

    # Join scan_in, the flops and scan_out
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts $report "chain $chain clock $source flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName] gate_changes $changes"
    set longest [expr {max($longest, [llength $members])}]
  }
}
close $report
puts [format "scan: %d clock domains, longest chain %d flops, %d steps between clock gates, last flops up to %.1f um from their pins" \
  [llength $plans] $longest $crossings [expr {$end_wire / double([$block getDbUnitsPerMicron])}]]
if {$longest > $scan_max_length} {
  puts "scan: MISS, a chain holds $longest flops, more than $scan_max_length"
}
