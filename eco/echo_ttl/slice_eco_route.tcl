# ECO echo_ttl on the routed slice: routing of the changed nets

set corners {SS}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
read_def $out_dir/eco_placed.def
set block [ord::get_db_block]

# Hold every routed net as a special net
# The router neither rips up nor reroutes a special net, and it routes around its shapes, so every net
# that keeps its wires is turned into one, with each wire segment and via copied as a special shape.
# This session is a scratch one: only the changed nets' new wires leave it, spliced into the patched DEF.
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set release {}
if {[file exists $out_dir/eco_released_nets.txt]} {
  set file [open $out_dir/eco_released_nets.txt]
  set release [split [string trim [read $file]] "\n"]
  close $file
}
set released 0
foreach name $release {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: released net $name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr released
  }
}
puts "eco: $released nets released from earlier rounds"

# Mark the ground around the patch cells
# Every net with a wire within 1.5 um of a patch cell is routed again with the changed nets, because
# the patch cells stand in a few tight groups beside the registers they read, and held wires over
# them leave their pins and the nets between them no room.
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

proc box_is_near {x1 y1 x2 y2} {
  global bin near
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

set held 0
set shapes 0
set macro_held 0
set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }

  # Collect the wire's segments and vias
  set items {}
  set is_near 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {!$is_near && [box_is_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set is_near 1
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend items [list via $via {*}[$shape getViaXY]]
      } else {
        lappend items [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Route a neighbour of the patch again, and hold every other net as a copy of its wire
  # A net on a macro pin is held even beside the patch: its access at the macro's edge is the tightest
  # part of the slice's route, and in a session that routed such nets again the last violations stayed
  # at a macro corner. Where a held macro net blocks a patch pin, a later round releases it by name.
  if {$is_near && [net_has_macro_pin $net]} {
    set is_near 0
    incr macro_held
  }
  if {$is_near} {
    odb::dbWire_destroy $wire
    lappend neighbours [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      lassign $item kind layer x1 y1 x2 y2
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
set file [open $out_dir/eco_neighbour_nets.txt w]
puts $file [join $neighbours "\n"]
close $file
puts "eco: [llength $neighbours] neighbours of the patch cells routed again"
puts "eco: $held nets held as special nets with $shapes shapes, $macro_held of them macro nets beside the patch"

# Route the changed and released nets, which are the only regular nets left
# Where such a net cannot pass a held one, the router reports a violation between the two. The session
# then names the held nets of those violations in eco_release_next.txt and exits with code 3, and the
# next round releases them as well and routes again from the patched DEF.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set congestion $out_dir/reports/eco_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
if {[file exists $congestion]} {
  error "eco: the global route left congestion, see $congestion"
}
set round $::env(ROUND)
set report $out_dir/reports/eco_route_drc_$round.rpt
detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: round $round of the detailed route ends with $violations violations"
if {$violations > 0} {
  set file [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $file]]]
  close $file
  set next {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend next [$net getName]
    }
  }
  set file [open $out_dir/eco_release_next.txt w]
  puts $file [join $next "\n"]
  close $file
  puts "eco: [llength $next] held nets take part in the violations of round $round"
  write_def $out_dir/eco_failed.def
  exit 3
}

# List every net that this session routed
set file [open $out_dir/eco_routed_nets.txt w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    puts $file [$net getName]
  }
}
close $file
write_def $out_dir/eco_scratch.def
puts "eco: wrote $out_dir/eco_scratch.def"
