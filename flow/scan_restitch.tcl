# Scan chain restitching on the clock tree

# Expects scan_chain_count and scan_max_length. Chain i runs from scan_in[i] to scan_out[i], and both
# ports carry the buffer that buffer_ports gave them at placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the pin of a net that drives it, or nothing
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell whether a net has a load
proc scan_net_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Return the output net of a buffer
proc scan_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the buffer of a scan port
proc scan_port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan: port [$bterm getName] is not connected"
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "scan: port [$bterm getName] has no buffer of its own"
  }
  return [lindex $cells 0]
}

# Find the scan loads that a net reaches through buffers
# A scan load is an SI pin or the input of a scan_out buffer. Returns the loads and the buffers passed.
proc scan_loads {net ends} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $ends [$inst getName]/$pin] || ([string match SDFH* $master] && $pin eq "SI")} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB)} $master] && [scan_output_net $inst] ne "NULL"} {
        lappend buffers $inst
        lappend queue [scan_output_net $inst]
      }
    }
  }
  return [list $loads $buffers]
}

# Trace every chain from its scan_in port to its scan_out port
# Returns for each chain its two port buffers, its flops in shift order and the buffers on its links.
proc scan_trace_chains {block count} {
  set ends [dict create]
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_out\[$chain\]"
    }
    dict set ends [[scan_port_buffer $bterm] getName]/A $chain
  }
  set owner [dict create]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port scan_in\[$chain\]"
    }
    set input_buffer [scan_port_buffer $bterm]
    set output_buffer [scan_port_buffer [$block findBTerm "scan_out\[$chain\]"]]
    set net [scan_output_net $input_buffer]
    if {$net eq "NULL"} {
      error "scan: the buffer of scan_in\[$chain\] drives nothing"
    }
    set flops {}
    set buffers {}
    while {1} {
      lassign [scan_loads $net $ends] loads passed
      lappend buffers {*}$passed
      if {[llength $loads] != 1} {
        set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
        error "scan: chain $chain does not close, [llength $loads] scan loads $where"
      }
      set inst [[lindex $loads 0] getInst]
      set name [$inst getName]
      if {[dict exists $ends $name/A]} {
        if {[dict get $ends $name/A] != $chain} {
          error "scan: chain $chain ends at scan_out\[[dict get $ends $name/A]\]"
        }
        break
      }
      if {[dict exists $owner $name]} {
        error "scan: $name is on chain [dict get $owner $name] and on chain $chain"
      }
      dict set owner $name $chain
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan: chain $chain stops at $name, whose QN is not connected"
      }
    }
    lappend chains [list $input_buffer $output_buffer $flops $buffers]
  }
  return $chains
}

# Return the clock port behind a cell of the clock tree
proc scan_clock_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: the clock of the chains passes $master ([$inst getName])"
    }
    if {$net eq "NULL"} {
      error "scan: [$inst getName] in the clock tree has no input"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_net_driver $net]
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
  }
  error "scan: no clock port found behind [$inst getName]"
}

# Count the links between flops of different leaf groups
proc scan_group_changes {flops group_of} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set group [dict get $group_of [$flop getName]]
    if {$previous ne "" && $group ne $previous} {
      incr changes
    }
    set previous $group
  }
  return $changes
}

# Return the distance from the last flop of a chain to a point
proc scan_end_wire {flops point} {
  lassign [[lindex $flops end] getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Order points by nearest neighbour from a start point
# Each item is {x y ...}.
proc scan_nearest_order {items x y} {
  set order {}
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

# Sum the flops and their places under each node of the clock tree
# Returns sums with {count x y} added for the node and every node below it.
proc scan_subtree_sums {node children groups sums} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  if {[dict exists $groups $node]} {
    foreach member [dict get $groups $node] {
      incr count
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set sums [scan_subtree_sums $child $children $groups $sums]
      lassign [dict get $sums $child] child_count child_x child_y
      incr count $child_count
      set sum_x [expr {$sum_x + $child_x}]
      set sum_y [expr {$sum_y + $child_y}]
    }
  }
  dict set sums $node [list $count $sum_x $sum_y]
  return $sums
}

# Walk a subtree depth first, taking the nearest child subtree next
# Returns the groups in walk order and the point where the walk stands.
proc scan_tree_walk {node children groups sums x y order} {
  if {[dict exists $groups $node]} {
    lappend order $node
    set members [dict get $groups $node]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
  }
  set kids {}
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      if {[lindex [dict get $sums $child] 0] > 0} {
        lappend kids $child
      }
    }
  }
  while {[llength $kids]} {
    set best 0
    set best_distance -1
    set index 0
    foreach child $kids {
      lassign [dict get $sums $child] count sum_x sum_y
      set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set child [lindex $kids $best]
    set kids [lreplace $kids $best $best]
    lassign [scan_tree_walk $child $children $groups $sums $x $y $order] order x y
  }
  return [list $order $x $y]
}

# Trace the chains of the placement
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_flops $inst
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [scan_net_driver $net] eq "")} {
    error "scan: SI of [$inst getName] has no driver"
  }
}
set chains [scan_trace_chains $block $scan_chain_count]
set chained 0
foreach chain $chains {
  incr chained [llength [lindex $chain 2]]
}
if {$chained != [llength $scan_flops]} {
  error "scan: $chained flops on the chains, but the slice holds [llength $scan_flops] scan flops"
}

# Group the flops by the cell that drives their clock pin
# That cell is a leaf buffer of the tree, a clock gate or the buffer in front of a port register.
set group_of [dict create]
set groups [dict create]
set clock_ports [dict create]
foreach flop $scan_flops {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [scan_net_driver $net] eq ""} {
    error "scan: the clock pin of [$flop getName] has no driver"
  }
  set driver [[scan_net_driver $net] getInst]
  set group [$driver getName]
  if {![dict exists $groups $group]} {
    dict set clock_ports [scan_clock_port $driver] 1
  }
  dict set group_of [$flop getName] $group
  lassign [$flop getLocation] x y
  dict lappend groups $group [list $x $y $flop]
}
if {[dict size $clock_ports] != 1} {
  error "scan: the chains hold flops of [dict size $clock_ports] clock ports ([dict keys $clock_ports])"
}
set clock [lindex [dict keys $clock_ports] 0]
puts "cts: scan traced $scan_chain_count chains of $chained flops in [dict size $groups] leaf groups"

# Measure the chains as placed
set pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set before_changes 0
set before_end 0
foreach chain $chains pin $pins {
  incr before_changes [scan_group_changes [lindex $chain 2] $group_of]
  set before_end [expr {max($before_end, [scan_end_wire [lindex $chain 2] $pin])}]
}

# Pick the flop that ends each chain
# The flops nearest the scan_out pins end the chains, matched to the pins in their order along the edge,
# so that every end wire stays short. A synchronizer's first stage never ends a chain, because it must
# feed one flop of its own clock and nothing else.
set pin_low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
set pin_high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
set pin_edge [lindex $pins 0 0]
set candidates {}
dict for {group members} $groups {
  foreach member $members {
    lassign $member x y flop
    if {![regexp {sync.*\.stage1} [$flop getName]]} {
      lappend candidates [list [expr {abs($pin_edge - $x) + max(0, $y - $pin_high, $pin_low - $y)}] $member]
    }
  }
}
if {[llength $candidates] < $scan_chain_count} {
  error "scan: fewer flops than chains that may end a chain"
}
set ends [lmap entry [lrange [lsort -real -index 0 $candidates] 0 $scan_chain_count-1] {lindex $entry 1}]
set chain_ranks {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_ranks [list $chain [lindex $pins $chain 1]]
}
set chain_ranks [lmap entry [lsort -integer -index 1 $chain_ranks] {lindex $entry 0}]
set end_of [dict create]
set ending [dict create]
foreach chain $chain_ranks member [lsort -integer -index 1 $ends] {
  dict set end_of $chain $member
  dict set ending [[lindex $member 2] getName] 1
}

# Walk the clock tree from its port
set tree_children [dict create]
set visited [dict create]
set queue [list [list [[$block findBTerm $clock] getNet] ""]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parent
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A CLK}
        || ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] || [dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    set output [scan_output_net $inst]
    if {$output ne "NULL"} {
      dict lappend tree_children $parent [$inst getName]
      lappend queue [list $output [$inst getName]]
    }
  }
}
dict for {group members} $groups {
  if {![dict exists $visited $group]} {
    error "scan: leaf group $group is not in the tree of $clock"
  }
}
set sums [scan_subtree_sums "" $tree_children $groups [dict create]]

# Order the groups as the tree branches
# A depth-first walk of the tree puts each group next to its siblings, and each subtree follows the
# nearest one, so a link between two groups shares most of its clock path. Only the part below the
# branch point counts toward the derate, and the leaves of one buffer arrive within a few ps.
set order [lindex [scan_tree_walk "" $tree_children $groups $sums {*}[lindex $pins [expr {$scan_chain_count / 2}]] {}] 0]
set sequence {}
lassign [lindex $pins 0] x y
foreach group $order {
  set members {}
  foreach member [dict get $groups $group] {
    if {![dict exists $ending [[lindex $member 2] getName]]} {
      lappend members $member
    }
  }
  foreach member [scan_nearest_order $members $x $y] {
    lappend sequence [lindex $member 2]
    lassign $member x y
  }
}

# Cut the sequence into chains and lead each to its end flop
# Each part goes to the chain whose end flop is nearest one of its ends, the nearest pairs first, and
# runs toward it. The link into the end flop can be long, but it carries shift data only.
set total [expr {[llength $sequence] + $scan_chain_count}]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set parts {}
set start 0
for {set rank 0} {$rank < $scan_chain_count} {incr rank} {
  set length [expr {$base + ($rank < $extra) - 1}]
  lappend parts [lrange $sequence $start [expr {$start + $length - 1}]]
  incr start $length
}
set pairs {}
set index 0
foreach part $parts {
  lassign [[lindex $part 0] getLocation] first_x first_y
  lassign [[lindex $part end] getLocation] last_x last_y
  dict for {chain member} $end_of {
    lassign $member end_x end_y
    set near [expr {min(abs($first_x - $end_x) + abs($first_y - $end_y), abs($last_x - $end_x) + abs($last_y - $end_y))}]
    lappend pairs [list $near $index $chain]
  }
  incr index
}
set orders [dict create]
set taken [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair - index chain
  if {[dict exists $taken $index] || [dict exists $orders $chain]} {
    continue
  }
  dict set taken $index 1
  set part [lindex $parts $index]
  lassign [dict get $end_of $chain] end_x end_y end_flop
  lassign [[lindex $part 0] getLocation] first_x first_y
  lassign [[lindex $part end] getLocation] last_x last_y
  if {abs($first_x - $end_x) + abs($first_y - $end_y) < abs($last_x - $end_x) + abs($last_y - $end_y)} {
    set part [lreverse $part]
  }
  dict set orders $chain [linsert $part end $end_flop]
}
set orders [lmap chain [lsort -integer [dict keys $orders]] {dict get $orders $chain}]

# Remove the buffers that serve scan links only
# The placement's repair buffered some long links. They go through the resizer before the chains are
# joined again, because a cell deleted behind its back leaves repair_design with a stale driver, and it
# then stops with signal 11.
set link_buffers [dict create]
set scan_out_buffers [dict create]
foreach chain $chains {
  foreach buffer [lindex $chain 3] {
    dict set link_buffers [$buffer getName] $buffer
  }
  dict set scan_out_buffers [[lindex $chain 1] getName] 1
}
set passed [dict keys $link_buffers]
set changed 1
while {$changed} {
  set changed 0
  dict for {name buffer} $link_buffers {
    set net [scan_output_net $buffer]
    set only_links [expr {[llength [$net getBTerms]] == 0}]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && !([string match SDFH* [[$load getMaster] getName]] && $pin eq "SI")
          && ![dict exists $scan_out_buffers [$load getName]] && ![dict exists $link_buffers [$load getName]]} {
        set only_links 0
      }
    }
    if {!$only_links} {
      dict unset link_buffers $name
      set changed 1
    }
  }
}
set removed [dict size $link_buffers]
if {$removed} {
  # Name each buffer exactly, because remove_buffers with a name that matches nothing strips every buffer.
  dict for {name buffer} $link_buffers {
    if {![regexp {^\w+$} $name] || [llength [get_cells -quiet $name]] != 1} {
      error "scan: link buffer $name cannot be named on its own"
    }
  }
  set count [llength [$block getInsts]]
  remove_buffers {*}[dict keys $link_buffers]
  if {[llength [$block getInsts]] != $count - $removed} {
    error "scan: removing $removed link buffers changed [expr {$count - [llength [$block getInsts]]}] cells"
  }
}

# Join scan_in, the flops and scan_out again
# Only SI pins and the input of each scan_out buffer move. The port buffers keep their nets.
foreach chain $chains order $orders {
  lassign $chain input_buffer output_buffer
  set previous [scan_output_net $input_buffer]
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set pin [$output_buffer findITerm A]
  $pin disconnect
  $pin connect $previous
}
foreach name $passed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![scan_net_loaded [scan_output_net $inst]]} {
    error "scan: buffer $name is left without loads"
  }
}

# Trace the new chains and hold them to the plan
set traced [scan_trace_chains $block $scan_chain_count]
set after_changes 0
set after_end 0
set longest 0
set report [open $::env(OUT_DIR)/reports/scan_chains_cts.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $traced $chain 2]
  if {[lmap flop $flops {$flop getName}] ne [lmap flop [lindex $orders $chain] {$flop getName}]} {
    close $report
    error "scan: chain $chain as traced differs from its plan"
  }
  if {[llength $flops] > $scan_max_length} {
    close $report
    error "scan: chain $chain holds [llength $flops] flops, more than $scan_max_length"
  }
  if {[regexp {sync.*\.stage1} [[lindex $flops end] getName]]} {
    close $report
    error "scan: chain $chain ends on a synchronizer's first stage"
  }
  set changes [scan_group_changes $flops $group_of]
  incr after_changes $changes
  set after_end [expr {max($after_end, [scan_end_wire $flops [lindex $pins $chain]])}]
  set longest [expr {max($longest, [llength $flops])}]
  puts $report "chain $chain clock $clock flops [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName] group_changes $changes"
}
close $report
estimate_parasitics -placement
puts [format "cts: scan %d links across leaf groups before and %d after, longest chain %d flops, last flops up to %.1f um from their pins (%.1f before), %d link buffers removed" \
  $before_changes $after_changes $longest [expr {$after_end / double($dbu)}] [expr {$before_end / double($dbu)}] \
  $removed]
