# Spine stage anchors

# Place the port registers below their pins
# The input register and the output register of each port are set in columns under the port's own pin
# field, every flop below the x of the pin that it serves, so that no pin-to-flop wire is longer than the
# column's depth. Columns stay 0.1 um clear of the M5 straps, whose via stacks take the M3 and M4 tracks
# down to the rails, and the flops take every second row, so that the port buffers and any hold cells
# can stand in the rows between. The placer then puts the rest of the logic around them.
set register_row_pitch 0.54
set register_gap 0.216
set site_width 0.054
set north [expr {$die_height - $margin_y}]
set row_orientation [dict create]
foreach row [$block getRows] {
  dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
}
set m5_straps [strap_spans M5 north]

# Return the x of a pin in um
proc pin_x {bterm} {
  global dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# Return the flops among a set that a net reaches through at most three cells
proc port_flops {net direction members} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $members [$inst getName]]} {
          lappend found [$inst getName]
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

for {set port 0} {$port < 4} {incr port} {
  set low [expr {$slice_width + $port * $spine / 4 + 0.2}]
  set high [expr {$slice_width + ($port + 1) * $spine / 4 - 0.2}]

  # Keep within the top row, which ends short of the slices' halo, and off its end caps
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == round($north * $dbu) && [$box xMax] > $low * $dbu && [$box xMin] < $high * $dbu} {
      set low [expr {max($low, [$box xMin] / double($dbu) + 0.5)}]
      set high [expr {min($high, [$box xMax] / double($dbu) - 0.5)}]
    }
  }

  # Collect the port's registers
  set members [dict create]
  set flop_width 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match SDFH* [[$inst getMaster] getName]] && ([string match "g_port\\\[$port\\\].u_rx.u_input.*" $name] \
        || [string match "g_port\\\[$port\\\].u_tx.u_output.*" $name])} {
      dict set members [$inst getName] [expr {($low + $high) / 2}]
      set flop_width [expr {max($flop_width, [[$inst getMaster] getWidth] / double($dbu))}]
    }
  }
  if {[dict size $members] == 0} {
    error "stages: no port registers of port $port"
  }

  # Give each register the x of its pin
  # A pin that reaches more than one register, such as tx_tready, sets none of them.
  set matched 0
  foreach bterm [$block getBTerms] {
    if {![regexp "^(rx|tx)${port}_t" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set flops [port_flops [$bterm getNet] [$bterm getIoType] $members]
    if {[llength $flops] == 1} {
      dict set members [lindex $flops 0] [pin_x $bterm]
      incr matched
    }
  }

  # Find the columns between the straps
  set columns {}
  set x [expr {$margin_x + ceil(($low - $margin_x) / $site_width) * $site_width}]
  while {$x + $flop_width <= $high} {
    set clear 1
    foreach span $m5_straps {
      if {$x + $flop_width + 0.1 > [lindex $span 0] && $x - 0.1 < [lindex $span 1]} {
        set clear 0
        set x [expr {$margin_x + ceil(([lindex $span 1] + 0.1 - $margin_x) / $site_width) * $site_width}]
        break
      }
    }
    if {$clear} {
      lappend columns $x
      set x [expr {$x + $flop_width + $register_gap}]
    }
  }
  set rows [expr {int(ceil([dict size $members] / double([llength $columns])))}]

  # Set the registers column by column in pin order, from the top row down, and hold them for the placer
  set order [lsort -real -stride 2 -index 1 [dict get $members]]
  set top [expr {$north - 0.27}]
  set index 0
  set longest 0.0
  foreach {name target} $order {
    set inst [$block findInst $name]
    set x [lindex $columns [expr {$index / $rows}]]
    set y [expr {$top - ($index % $rows) * $register_row_pitch}]
    $inst setOrient [dict get $row_orientation [expr {round($y * $dbu)}]]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set longest [expr {max($longest, abs($x + $flop_width / 2 - $target) + $die_height - $y)}]
    incr index
  }
  puts [format "stages: port %d registers, %d flops (%d by their pins) in %d columns of %d rows, x %.1f to %.1f, y %.1f to %.1f um, pin to flop at most %.1f um" \
    $port [dict size $members] $matched [llength $columns] $rows $low $high \
    [expr {$top - ($rows - 1) * $register_row_pitch}] $north $longest]
}

# Anchor the spine stages of the south ports
set half_lane 9.0
set column_pitch 1.512
# Set the flops on every second row. Packed on every row, the north box of port 1's output stage left
# its 146 outputs no horizontal tracks to leave by, and global routing overflowed along its east edge.
set row_pitch 0.54
set stages {
  u_rx.u_stage1  0.25
  u_rx.u_stage2  0.50
  u_rx.u_stage3  0.75
  u_tx.u_skid2   0.25
  u_tx.u_skid1   0.50
  u_tx.u_buffer  0.75
}
foreach port {1 2} {
  foreach {stage share} $stages {
    set pattern "g_port\\\[$port\\\].$stage.*"
    set flops {}
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern $name]} {
        lappend flops [list $name $inst]
      }
    }
    if {![llength $flops]} {
      error "stages: no flop matches $pattern"
    }

    # Size the box
    set receive [string match u_rx* $stage]
    set columns [expr {int($half_lane / $column_pitch)}]
    set rows [expr {int(ceil([llength $flops] / double($columns)))}]
    set height [expr {$rows * $row_pitch}]
    if {$port == 1} {
      set left [expr {$slice_width + 1 + ($receive ? 0 : $half_lane)}]
    } else {
      set left [expr {$slice_width + $spine - 1 - ($receive ? 1 : 2) * $half_lane}]
    }
    set north [expr {$die_height - $margin_y}]
    set end [expr {($receive ? 0.915 : 0.75) * $slice_height}]
    set centre [expr {$north - $share * ($north - $end)}]
    set top [expr {min($north, $centre + $height / 2)}]
    set left [expr {$margin_x + round(($left - $margin_x) / 0.054) * 0.054}]
    set bottom [expr {$margin_y + floor(($top - $height - $margin_y) / $row_pitch) * $row_pitch}]

    # Set the flops in bit order, row by row, and hold them for the placer
    set index 0
    foreach entry [lsort -dictionary -index 0 $flops] {
      set inst [lindex $entry 1]
      set x [expr {$left + ($index % $columns) * $column_pitch}]
      set y [expr {$bottom + ($index / $columns) * $row_pitch}]
      $inst setOrient [dict get $row_orientation [expr {round($y * $dbu)}]]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      incr index
    }
    puts [format "stages: port %d %s, %d flops in x %.1f to %.1f, y %.1f to %.1f um" $port $stage \
      [llength $flops] $left [expr {$left + $columns * $column_pitch}] $bottom [expr {$bottom + $height}]]
  }
}
