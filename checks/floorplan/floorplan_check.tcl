# Floorplan and scan targets

# Usage: openroad -no_init -exit checks/floorplan_check.tcl
#   LEVEL    hre_slice or hre
#   ODB      the placed (or floorplanned) database
#   SETTINGS the flow's stage scripts that hold the level's settings
#   FAULT    optional: damage the database in memory first, to show that a check catches it
set level $::env(LEVEL)
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
set failures 0
set checks 0

proc check {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "floorplan-check: pass $name: $detail"
  } else {
    puts "floorplan-check: FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Read the flow's settings from its stage scripts
set settings [dict create]
foreach path $::env(SETTINGS) {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp {set_routing_layers\s+-signal\s+M\d+-(M\d+)} $text - layer]} {
    dict set settings MAX_ROUTING_LAYER $layer
  }
  if {[regexp {\nset utilization ([0-9.]+)} $text - fraction]} {
    dict set settings CORE_UTILIZATION [expr {100.0 * $fraction}]
  }
}

# Damage the database on request
switch -- $fault {
  "" {}
  macro_orient {
    # Turn the westmost macro so that its pins face the die edge
    set target ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($target eq "" || [[$inst getBBox] xMin] < [[$target getBBox] xMin])} {
        set target $inst
      }
    }
    set location [$target getLocation]
    $target setPlacementStatus PLACED
    $target setOrient [expr {[$target getOrient] eq "R0" ? "MY" : "R0"}]
    $target setLocation {*}$location
    $target setPlacementStatus FIRM
  }
  pin_side {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        break
      }
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved [$box getTechLayer] [$die xMin] [$box yMin] [expr {[$die xMin] + [$box getDX]}] [$box yMax]
    odb::dbBPin_destroy $pin
  }
  routing_layer {
    dict set settings MAX_ROUTING_LAYER M9
  }
  keepout {
    foreach blockage [$block getBlockages] {
      odb::dbBlockage_destroy $blockage
    }
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
  }
  default {
    error "floorplan-check: unknown fault $fault"
  }
}
if {$fault ne ""} {
  puts "floorplan-check: fault $fault applied"
}

# Sort the pins by edge
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } else {
        lappend edges inside
      }
    }
  }
  if {[llength [lsort -unique $edges]] != 1} {
    return "mixed"
  }
  return [lindex $edges 0]
}

proc pin_center {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the macro pin side
# Every fakeram has its signal pins on the west edge in R0, so MY turns them east.
proc macro_pin_side {inst} {
  switch -- [$inst getOrient] {
    R0 - MX {
      return west
    }
    MY - R180 {
      return east
    }
    default {
      return other
    }
  }
}

# Measure the free channel in front of a macro's pins
# The channel runs from the pin edge to the nearest macro or core edge across the macro's height.
proc channel_in_front {inst side} {
  global core
  set box [$inst getBBox]
  if {$side eq "west"} {
    set limit [$core xMin]
  } else {
    set limit [$core xMax]
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set limit [expr {max($limit, [$obox xMax])}]
    }
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin])}]
    }
  }
  if {$side eq "west"} {
    return [um [expr {[$box xMin] - $limit}]]
  }
  return [um [expr {$limit - [$box xMax]}]]
}

# Count cells and area
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Skip fillers, so that a filled database reads as its placement did
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DFF* [$master getName]]} {
    incr flops
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Check the routing layers
set expected_layer [dict get {hre_slice M6 hre M7} $level]
check routing_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] eq $expected_layer}] \
  "MAX_ROUTING_LAYER [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : {unset}}], expected $expected_layer"

# Check scan replacement and chain capacity
set chains [dict get {hre_slice 32 hre 40} $level]
check scan_flops [expr {$flops == 0}] "$scan_flops scan flops, $flops plain flops left"
check chain_length [expr {$scan_flops <= $chains * 250}] \
  [format "%d scan flops over %d chains, %.1f a chain at most 250" $scan_flops $chains [expr {double($scan_flops) / $chains}]]

if {$level eq "hre_slice"} {
  # Check the outline
  set aspect [expr {$die_height / $die_width}]
  check aspect [expr {abs($aspect - 1.5) <= 0.015}] [format "die %.3f x %.3f um, height over width %.4f" $die_width $die_height $aspect]
  set start [dict get $settings CORE_UTILIZATION]
  check start_utilization [expr {abs($start - 54) < 0.01}] "CORE_UTILIZATION $start%"
  check utilization [expr {$utilization >= 50.0 && $utilization <= 75.0}] [format "%.1f%% of the core holds cells and macros" $utilization]

  # Check the pins: all on the east edge, streams in the northern third
  set wrong {}
  set low_stream 1e9
  set high_other 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[pin_edge $bterm] ne "east"} {
      lappend wrong $name
      continue
    }
    set y [lindex [pin_center $bterm] 1]
    if {[regexp {^(rx|tx)_} $name]} {
      set low_stream [expr {min($low_stream, $y)}]
    } else {
      set high_other [expr {max($high_other, $y)}]
    }
  }
  check pin_edge [expr {[llength $wrong] == 0}] "signal pins: [llength $wrong] off the east edge [lrange $wrong 0 4]"
  check stream_pins [expr {$low_stream >= 2.0 * $die_height / 3.0 - 0.5 && $high_other < $low_stream}] \
    [format "stream pins from %.1f um up, others below %.1f um, northern third from %.1f um" $low_stream $high_other [expr {2.0 * $die_height / 3.0}]]

  # Check each macro: placed, on the grid, pins facing a channel of 10 um or more
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set side [macro_pin_side $inst]
    set channel [channel_in_front $inst $side]
    set x [um [lindex [$inst getLocation] 0]]
    set y [um [lindex [$inst getLocation] 1]]
    set on_grid [expr {abs($x / 0.054 - round($x / 0.054)) < 1e-3 && abs(($y - [um [$core yMin]]) / 0.27 - round(($y - [um [$core yMin]]) / 0.27)) < 1e-3}]
    check macro_$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED} && $side ne "other" && $channel >= 10.0 && $on_grid}] \
      [format "%s at %.3f %.3f, pins %s onto a %.1f um channel, %s" [$inst getOrient] $x $y $side $channel [expr {$on_grid ? "on the grid" : "off the grid"}]]
  }
  check macro_count [expr {$macros == 9}] "$macros macros"
} else {
  # Check the slices: west R0, east MY
  set slices [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hre_slice"} {
      dict set slices [$inst getName] $inst
    }
  }
  check slice_count [expr {[dict size $slices] == 4}] "[dict size $slices] slices"
  set spine_x [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach {name orient} {u_slice0 R0 u_slice1 R0 u_slice2 MY u_slice3 MY} {
    if {![dict exists $slices $name]} {
      check slice_$name 0 "missing"
      continue
    }
    set inst [dict get $slices $name]
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $spine_x}]
    set side_ok [expr {$orient eq "R0" ? $west : !$west}]
    check slice_$name [expr {[$inst getOrient] eq $orient && $side_ok}] \
      "[$inst getOrient] on the [expr {$west ? "west" : "east"}] side, expected $orient"
  }

  # Check the channels between the north and south slices
  foreach {north south} {u_slice0 u_slice1 u_slice3 u_slice2} {
    if {[dict exists $slices $north] && [dict exists $slices $south]} {
      set gap [um [expr {[[[dict get $slices $north] getBBox] yMin] - [[[dict get $slices $south] getBBox] yMax]}]]
      check channel_${north}_$south [expr {$gap >= 0 && $gap <= 12.0}] [format "%.2f um" $gap]
    }
  }

  # Check the keep-out at the spine center: a placement blockage and an obstruction on M1 to M7
  set center_x [um $spine_x]
  set center_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
  set placement_ok 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box getDX]] >= 20.0 - 1e-3 && [um [$box getDY]] >= 20.0 - 1e-3 && abs([um [$box xMin]] + [um [$box getDX]] / 2 - $center_x) < 1.0 && abs([um [$box yMin]] + [um [$box getDY]] / 2 - $center_y) < 15.0} {
      set placement_ok 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box getDX]] >= 20.0 - 1e-3 && [um [$box getDY]] >= 20.0 - 1e-3 && abs([um [$box xMin]] + [um [$box getDX]] / 2 - $center_x) < 1.0 && abs([um [$box yMin]] + [um [$box getDY]] / 2 - $center_y) < 15.0} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $layers} {
      lappend missing $layer
    }
  }
  check keepout [expr {$placement_ok && [llength $missing] == 0}] \
    "placement blockage [expr {$placement_ok ? "found" : "missing"}], obstructions missing on: $missing"

  # Check the pin edges and the port order on the north edge
  set wrong {}
  set port_x [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set edge [pin_edge $bterm]
    if {[regexp {^(rx|tx)([0-3])_} $name - - port]} {
      set expected north
      dict lappend port_x $port [lindex [pin_center $bterm] 0]
    } elseif {[regexp {^(reg_|clk_reg|rst_reg_n)} $name]} {
      set expected west
    } else {
      set expected south
    }
    if {$edge ne $expected} {
      lappend wrong "$name ($edge)"
    }
  }
  check pin_edges [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"
  set ordered 1
  set previous -1e9
  foreach port {0 1 2 3} {
    if {![dict exists $port_x $port]} {
      set ordered 0
      continue
    }
    set xs [lsort -real [dict get $port_x $port]]
    if {[lindex $xs 0] <= $previous} {
      set ordered 0
    }
    set previous [lindex $xs end]
  }
  check port_order $ordered "north-edge stream pins grouped by port, west to east"
}

puts "floorplan-check: $checks checks, $failures failed"
if {$failures} {
  exit 1
}
