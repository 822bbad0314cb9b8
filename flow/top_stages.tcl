# Spine stage anchors

# Ports 1 and 2 run from the north edge down the spine to the south slices, port 1 west of the sensor
# keep-out and port 2 east of it. The flops of each of their pipeline stages are set in a box at the
# stage's share of that route, so that every hop is about a quarter of it, and held there while the
# placer puts the rest of the logic around them. Receive stages end at the middle of the slice's receive
# pins and reply stages start at the middle of its reply pins. In each 18 um lane the receive stages
# take the half next to the slices and the reply stages the inner half. Ports 0 and 3 are left to the
# placer, which keeps them between the north edge and their slices' pins. Instance names carry escaped
# brackets in the database, so they are matched without their backslashes.
set half_lane 9.0
set column_pitch 1.512
# Set the flops on every second row. Packed on every row, the north box of port 1's output stage left
# its 146 outputs no horizontal tracks to leave by, and global routing overflowed along its east edge.
set row_pitch 0.54
set stages {
  u_rx.u_input   0.00
  u_rx.u_stage1  0.25
  u_rx.u_stage2  0.50
  u_rx.u_stage3  0.75
  u_tx.u_output  0.00
  u_tx.u_skid2   0.25
  u_tx.u_skid1   0.50
  u_tx.u_buffer  0.75
}
set row_orientation [dict create]
foreach row [$block getRows] {
  dict set row_orientation [lindex [$row getOrigin] 1] [$row getOrient]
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
