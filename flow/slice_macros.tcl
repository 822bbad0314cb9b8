# Slice macro placement

# The spine lies to the east. Every fakeram has its pins on one side edge (west in R0), so each macro is
# turned to face its pins into a logic channel. Origins snap to 0.432 um in x and 2.16 um in y, which
# keeps them on the site grid and puts the M4 pins on M4 tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set grid_x 0.432
set grid_y 2.16

# Channel widths
set record_channel 14.0
set compare_channel 14.0
set east_channel 16.0
set buffer_gap 12.0

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc find_macros {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros: $count instances matching $pattern expected, [llength $found] found"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc put_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Find the macros
set banks [find_macros {u_cuckoo_table\.u_bank([0-3])\.u_macro$} 4]
set records [find_macros {u_host_records\.u_rec([0-3])\.u_macro$} 4]
set frame_buffer [lindex [find_macros {u_frame_buffer\.u_macro$} 1] 0]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set record_width [expr {[[[lindex $records 0] getMaster] getWidth] / double($dbu)}]
set record_height [expr {[[[lindex $records 0] getMaster] getHeight] / double($dbu)}]
set buffer_width [expr {[[$frame_buffer getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$frame_buffer getMaster] getHeight] / double($dbu)}]

# Face the record pairs across the west channel
# Pair 0 (rec0 below rec1) stands on the west edge turned MY, pair 1 (rec2 below rec3) faces it in R0.
set record_bottom [snap_down [expr {$core_bottom + ($core_top - $core_bottom - 2 * $record_height) / 2}] $grid_y]
set record_upper [snap_up [expr {$record_bottom + $record_height}] $grid_y]
set pair0_x [snap_down $core_left $grid_x]
set pair1_x [snap_down [expr {$pair0_x + $record_width + $record_channel + $grid_x}] $grid_x]
put_macro [lindex $records 0] $pair0_x $record_bottom MY
put_macro [lindex $records 1] $pair0_x $record_upper MY
put_macro [lindex $records 2] $pair1_x $record_bottom R0
put_macro [lindex $records 3] $pair1_x $record_upper R0

# Put the frame buffer in the north-east corner, pins east towards the reply pins
set buffer_x [snap_down [expr {$core_right - $east_channel - $buffer_width}] $grid_x]
set buffer_y [snap_down [expr {$core_top - $buffer_height}] $grid_y]
put_macro $frame_buffer $buffer_x $buffer_y MY

# Face two columns of banks across the compare channel, below the frame buffer
# Banks 0 and 1 (MY) face banks 2 and 3 (R0), so that every bank pin lies within one bank height of the
# tag compare.
set cluster_top [expr {$buffer_y - $buffer_gap}]
set cluster_bottom [snap_down [expr {$cluster_top - 2 * $bank_height - $grid_y}] $grid_y]
set cluster_upper [snap_up [expr {$cluster_bottom + $bank_height}] $grid_y]
set east_column_x [snap_down [expr {$core_right - $east_channel - $bank_width}] $grid_x]
set west_column_x [snap_down [expr {$east_column_x - $compare_channel - $bank_width}] $grid_x]
put_macro [lindex $banks 0] $west_column_x $cluster_bottom MY
put_macro [lindex $banks 1] $west_column_x $cluster_upper MY
put_macro [lindex $banks 2] $east_column_x $cluster_bottom R0
put_macro [lindex $banks 3] $east_column_x $cluster_upper R0

# Check the channels
if {$west_column_x - ($pair1_x + $record_width) < 10.0} {
  error "macros: the core is too narrow for a 10 um channel between the records and the banks"
}
