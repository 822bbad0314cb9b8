# ECO echo_ttl on the routed slice: routing of the changed nets in the whole database
#
# The session reads the patched database, in which the changed nets have no wires, takes the wires off
# the patch's neighbours and off every net that an earlier round named, gives those nets guides by a
# global route and routes them in detail with every other wire kept. The router may rip up a kept wire
# where it must; the session lists every net whose wire differs from the patched database.
#
# A kept net whose pin has no access point stops the detailed route with DRT-1231. The net's wire then
# comes off as well and the route starts again (the asap7 entry of 'signoff help closing' gives this
# repair).

set corners {SS}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set round $::env(ROUND)
read_db $out_dir/eco_placed.odb
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names {}]
}

# Each net's wire as a list of its shapes, to find the nets whose wires the route changes
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc wire_shapes {wire} {
  global paths path path_shape
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc signal_nets {} {
  global block
  return [lmap net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net
  }]
}

# Mark the ground around the patch cells
# Every net with a wire within 1.5 um of a patch cell is routed again with the changed nets, because
# the patch cells stand in a few tight groups beside the registers they read, and kept wires over them
# leave their pins and the nets between them little room.
set bin 1000
set halo 1500
set near [dict create]
foreach inst [$block getInsts] {
  if {![string match eco_echo_ttl_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [expr {([$box xMin] - $halo) / $bin}]} {$x <= ([$box xMax] + $halo) / $bin} {incr x} {
    for {set y [expr {([$box yMin] - $halo) / $bin}]} {$y <= ([$box yMax] + $halo) / $bin} {incr y} {
      dict set near "$x $y" 1
    }
  }
}

proc shape_is_near {shape} {
  global bin near
  lassign $shape kind x1 y1 x2 y2
  if {$kind eq "via"} {
    lassign $shape kind name x1 y1
    set x2 $x1
    set y2 $y1
  }
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {[dict exists $near "$x $y"]} {
        return 1
      }
    }
  }
  return 0
}

proc net_has_macro_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc net_has_port {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

proc net_is_clock {net} {
  return [expr {[$net getSigType] eq "CLOCK"}]
}

# Take the wires off the neighbours and the released nets, and note every other net's wire
# A net on a macro pin keeps its wire even beside the patch: its access at the macro's edge is the
# tightest part of the slice's route. A net on a port keeps its wire too, so that the wiring at the
# slice's pins, which the top was routed against, stays as it is, and so does a clock net: runs E2 and E3 routed
# the leaf net of u_reply_rewrite.target[116] again, the launching flop of the worst hold path (into
# tx_tlast's scan input, +3.1 ps and -3.0 ps at FF, against the clock arrivals of S8).
set released [read_names $out_dir/eco_released_nets.txt]
foreach name $released {
  if {[$block findNet $name] eq "NULL"} {
    error "eco: released net $name is not in the design"
  }
}
set before [dict create]
set neighbours {}
set macro_kept 0
set port_kept 0
set clock_kept 0
set released_count 0
foreach net [signal_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set shapes [wire_shapes $wire]
  if {$name in $released} {
    odb::dbWire_destroy $wire
    incr released_count
    continue
  }
  set is_near 0
  foreach shape $shapes {
    if {[shape_is_near $shape]} {
      set is_near 1
      break
    }
  }
  if {$is_near && [net_has_macro_pin $net]} {
    incr macro_kept
    set is_near 0
  }
  if {$is_near && [net_has_port $net]} {
    incr port_kept
    set is_near 0
  }
  if {$is_near && [net_is_clock $net]} {
    incr clock_kept
    set is_near 0
  }
  if {$is_near} {
    odb::dbWire_destroy $wire
    lappend neighbours $name
    continue
  }
  dict set before $name $shapes
}
set file [open $out_dir/eco_neighbour_nets.txt w]
puts $file [join $neighbours "\n"]
close $file
set unwired [llength [lmap net [signal_nets] {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set net
}]]
puts "eco: round $round, [llength $neighbours] neighbours of the patch cells and $released_count released nets\
  lose their wires, $macro_kept macro, $port_kept port and $clock_kept clock nets beside the patch keep theirs"
puts "eco: $unwired nets to route, [dict size $before] nets keep their wires"

# Guides for the nets without wires, and the detailed route of the whole slice
# Where the route stops with DRT-1231, the session takes the wire off the named net, notes it in
# eco_release_next.txt and tries again, up to four times. A session that ends without a route leaves
# those notes for the next round, which starts again from the patched database.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set congestion $out_dir/reports/eco_congestion.rpt
set report $out_dir/reports/eco_route_drc_$round.rpt
for {set attempt 1} {1} {incr attempt} {
  file delete $congestion
  global_route -congestion_report_file $congestion
  if {[file exists $congestion]} {
    error "eco: the global route left congestion, see $congestion"
  }

  # Keep the other wires as they are
  # The global route gives every net guides, and the detailed router routes every net that has guides
  # again. A net without guides keeps its wire, which the router then treats as a fixed shape with
  # every rule checked against it.
  set guided 0
  foreach net [signal_nets] {
    if {[dict exists $before [$net getName]]} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "eco: round $round, attempt $attempt: $guided nets with guides"

  # Route with the kept nets' non-default rules off
  # With a kept clock net's rule on, the router reads hundreds of spacing violations all over the slice
  # between that net's kept wires and pins and the supply rails or its clock gate, where the
  # start layout's own route and check_drc read none, and it cannot remove them, since it does not move
  # a kept wire; it then runs every pass. The rules go back on before the database is written.
  set ndr_nets [dict create]
  foreach net [signal_nets] {
    if {[dict exists $before [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      dict set ndr_nets [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: round $round, attempt $attempt: non-default rules off on [dict size $ndr_nets] kept nets"
  if {![catch {detailed_route -output_drc $report -droute_end_iter 20 -drc_report_iter_step 1 -verbose 1} message]} {
    break
  }

  # A kept net's pin without an access point: take that net's wire off and route again
  # The error itself reads only DRT-1231, and the log line before it names the pin as instance/pin;
  # each such word is tried against the database.
  if {![string match *DRT-1231* $message]} {
    error "eco: the detailed route stopped: $message"
  }
  set file [open $::env(ROUTE_LOG)]
  set lines [lsearch -all -inline [split [read $file] "\n"] {*ERROR DRT-1231*}]
  close $file
  if {[llength $lines] == 0} {
    error "eco: the detailed route stopped with DRT-1231, and the log has no line of it"
  }
  set message [lindex $lines end]
  set net NULL
  foreach word [regexp -all -inline {[^\s()]+/[^\s()/.,]+} $message] {
    set cut [string last / $word]
    set inst_name [string range $word 0 [expr {$cut - 1}]]
    set pin_name [string range $word [expr {$cut + 1}] end]
    foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
        break
      }
    }
    if {$net ne "NULL"} {
      break
    }
  }
  if {$net eq "NULL"} {
    error "eco: the detailed route stopped on a pin without a net or one not found: $message"
  }
  set name [$net getName]
  set file [open $out_dir/eco_release_next.txt a]
  puts $file $name
  close $file
  puts "eco: round $round, attempt $attempt stopped with DRT-1231 at $inst_name/$pin_name, net $name released\n  ($message)"
  if {$attempt >= 4} {
    exit 3
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict unset before $name
  incr released_count
}
set violations [drt::detailed_route_num_drvs]
puts "eco: round $round of the detailed route ends with $violations violations"
dict for {name rule} $ndr_nets {
  [$block findNet $name] setNonDefaultRule $rule
}

# Sort the remaining violations into those of the ECO and those among kept shapes alone
# A violation is the ECO's when it names a net that this session routed or a patch cell. One that
# names only kept nets, supply nets and start cells lies between shapes that the router could not move,
# and the final session's rule check judges it against the start layout's own.
set guided_nets [dict create]
foreach net [signal_nets] {
  if {![dict exists $before [$net getName]]} {
    dict set guided_nets [$net getName] 1
  }
}
set file [open $report]
set text [read $file]
close $file
set eco_violations {}
set kept_violations {}
foreach {match type sources box} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
  set is_eco 0
  foreach source [split [string trim $sources] " "] {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $guided_nets $name]} {
      set is_eco 1
    }
    if {[string match inst:eco_echo_ttl_* $source]} {
      set is_eco 1
    }
  }
  if {$is_eco} {
    lappend eco_violations "$type | $sources | $box"
  } else {
    lappend kept_violations "$type | $sources | $box"
  }
}
if {[llength $eco_violations] + [llength $kept_violations] != $violations} {
  error "eco: $violations violations, [expr {[llength $eco_violations] + [llength $kept_violations]}] read from $report"
}
set file [open $out_dir/reports/eco_route_violations.txt w]
puts $file "# violations of the ECO's detailed route, round $round: first those that name a routed net or a patch cell"
puts $file [join [concat $eco_violations [list "# among kept shapes alone"] $kept_violations] "\n"]
close $file
puts "eco: [llength $eco_violations] violations name a routed net or a patch cell,\
  [llength $kept_violations] name kept shapes alone"
write_db $out_dir/eco_route_try.odb
if {[llength $eco_violations] > 0} {
  # Release each kept net that a violation of the ECO names, for the next round
  set next {}
  foreach violation $eco_violations {
    foreach source [split [lindex [split $violation |] 1] " "] {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $before $name]} {
        lappend next $name
      }
    }
  }
  set next [lsort -unique $next]
  if {[llength $next] == 0} {
    error "eco: [llength $eco_violations] violations of the ECO's nets left, see $out_dir/reports/eco_route_violations.txt"
  }
  set file [open $out_dir/eco_release_next.txt a]
  puts $file [join $next "\n"]
  close $file
  puts "eco: [llength $eco_violations] violations of the ECO's nets name [llength $next] kept nets, released next"
  exit 3
}

# List every net whose wire the route made or changed
set rerouted {}
foreach net [signal_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_shapes $wire]} {
    lappend rerouted $name
  }
}
set file [open $out_dir/eco_routed_nets.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
puts "eco: [llength $rerouted] nets routed: [llength $neighbours] neighbours, $released_count released, the rest\
  changed by the patch or ripped up by the router"
write_db $out_dir/eco_routed.odb
puts "eco: wrote $out_dir/eco_routed.odb"
