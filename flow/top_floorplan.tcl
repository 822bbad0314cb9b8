# Top floorplan

source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set views $::env(SLICE_VIEWS)
read_lef $views/hre_slice.lef
read_liberty -corner SS $views/hre_slice_SS.lib
read_verilog $out_dir/synth.v
link_design hre

# Swap in scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Size the top from the slices
# Two rows of slices stand on either side of a 60 um spine, with a 10.8 um channel between the rows.
# Both are multiples of the slice grids (0.432 um across, 2.16 um up), so every slice sits on the
# site, row and M4 track grids.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster hre_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set spine 60.048
set channel 10.8
set die_width [expr {2 * $slice_width + $spine}]
set die_height [expr {2 * $slice_height + $channel}]
set margin_x 0.864
set margin_y 2.16
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height $slice_width $slice_height $spine $channel]

# Place the slices
# The west pair stays unmirrored and the east pair is mirrored, so that every slice's pins face the spine.
set east_x [expr {$slice_width + $spine}]
set north_y [expr {$slice_height + $channel}]
foreach {name x y orientation} [list \
    u_slice0 0 $north_y R0 \
    u_slice1 0 0 R0 \
    u_slice3 $east_x $north_y MY \
    u_slice2 $east_x 0 MY] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "hre_slice"} {
    error "floorplan: no slice $name"
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at %.3f %.3f %s" $name $x $y $orientation]
}

# Keep out the thermal sensor
# A 20 x 20 um square at the spine centre, between the slice rows, takes no cell and no wire through
# M7. Only the M8 and M9 power mesh crosses it.
set sensor_x [expr {$die_width / 2 - 10}]
set sensor_y [expr {$die_height / 2 - 10}]
set sensor [list [expr {round($sensor_x * $dbu)}] [expr {round($sensor_y * $dbu)}] \
  [expr {round(($sensor_x + 20) * $dbu)}] [expr {round(($sensor_y + 20) * $dbu)}]]
odb::dbBlockage_create $block {*}$sensor
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$sensor
}

# Cut the rows at the keep-out, so that taps and end caps stay out of it and close the cut rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $sensor 1] || [$box yMin] >= [lindex $sensor 3]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orientation [$row getOrient]
  set west_sites [expr {([lindex $sensor 0] - $row_x) / $site_width}]
  set east_x [expr {$row_x + int(ceil(([lindex $sensor 2] - $row_x) / double($site_width))) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $site_width
}
puts [format "floorplan: sensor keep-out %.3f %.3f to %.3f %.3f on M1 to M7" $sensor_x $sensor_y \
  [expr {$sensor_x + 20}] [expr {$sensor_y + 20}]]

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x 2 -halo_width_y 2

# Build the power grid
# The grid goes in before the pins, so that the pins can be kept off its straps.
source $::env(FLOW_DIR)/top_pdn.tcl

# Find the spans of the power straps that reach an edge
# Returns the intervals along the edge, in um, taken by the VDD and VSS stripes of a layer that end within
# 5 um of the core boundary on that edge. The M7 straps stop 2.2 um short of the north core edge, but a
# pin's wire still meets them on its way in.
proc strap_spans {layer edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        switch -- $edge {
          north {set reach [expr {[$box yMax] >= [$core yMax] - 5 * $dbu}]; set along {xMin xMax}}
          south {set reach [expr {[$box yMin] <= [$core yMin] + 5 * $dbu}]; set along {xMin xMax}}
          west {set reach [expr {[$box xMin] <= [$core xMin] + 5 * $dbu}]; set along {yMin yMax}}
        }
        if {$reach && [$box [lindex $along 1]] - [$box [lindex $along 0]] < 2 * $dbu} {
          lappend spans [list [expr {[$box [lindex $along 0]] / double($dbu)}] \
            [expr {[$box [lindex $along 1]] / double($dbu)}]]
        }
      }
    }
  }
  return [lsort -real -index 0 -unique $spans]
}

# Place the pins
# North: ports 0 to 3 from west to east across the spine, each port's receive pins before its reply
# pins, spread over M3, M5 and M7. West: the register port in the channel between the west slices, on M4
# and M6. South: clocks, resets, test and scan pins at the spine, on M5 and M7.
# Every pin stays 0.1 um clear of the straps that run into its edge on its own layer, and M3 pins also
# of the M5 straps, whose via stacks down to the rails fill the M3 and M4 tracks below them. A pin on a
# strap track has to leave on another layer between the strap's vias, and the router's last violations
# at the north end sat there.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend bits [$bterm getName]
      }
    }
    if {![llength $bits]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary -decreasing $bits]
  }
  return $names
}

proc place_pin_row {names edge low high layers} {
  global die_width die_height
  set tracks {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}
    M7 {0.016 0.064 0.032}}
  set blocking {M3 {M3 M5} M4 {M4} M5 {M5} M6 {M6} M7 {M7}}
  set clearance 0.1

  # List the free tracks of each layer, two tracks apart at least
  set slots {}
  foreach layer $layers {
    lassign [dict get $tracks $layer] offset pitch width
    set spans {}
    foreach strap_layer [dict get $blocking $layer] {
      lappend spans {*}[strap_spans $strap_layer $edge]
    }
    set last -1e9
    for {set track [expr {int(ceil(($low - $offset) / $pitch))}]} \
        {$offset + $track * $pitch <= $high} {incr track} {
      set position [expr {$offset + $track * $pitch}]
      if {$position - $last < 2 * $pitch - 1e-6} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$position + $width / 2 + $clearance > [lindex $span 0] && \
            $position - $width / 2 - $clearance < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $position $layer $width]
        set last $position
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {[llength $slots] < $count} {
    error "pins: $count pins for [llength $slots] free tracks on the $edge edge from $low to $high um"
  }

  # Spread the pins evenly over the free tracks, in order
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer width
    switch -- $edge {
      north {
        set location [list $position $die_height]
        set size [list $width 0.192]
      }
      south {
        set location [list $position 0]
        set size [list $width 0.192]
      }
      west {
        set location [list 0 $position]
        set size [list 0.192 $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d pins on %d free tracks of the %s edge from %s to %s, %.3f to %.3f um" $count \
    [llength $slots] $edge [lindex $names 0] [lindex $names end] $low $high]
}

set port_width [expr {$spine / 4}]
for {set port 0} {$port < 4} {incr port} {
  set low [expr {$slice_width + $port * $port_width}]
  place_pin_row [port_names [list rx${port}_tvalid rx${port}_tlast rx${port}_tuser rx${port}_tkeep* \
    rx${port}_tdata* tx${port}_tvalid tx${port}_tready tx${port}_tlast tx${port}_tkeep* tx${port}_tdata*]] \
    north [expr {$low + 0.2}] [expr {$low + $port_width - 0.2}] {M3 M5 M7}
}
place_pin_row [port_names {clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_err reg_rdata*}] \
  west [expr {$slice_height + 0.5}] [expr {$slice_height + $channel - 0.5}] {M4 M6}
place_pin_row [port_names {clk_core rst_core_n scan_en test_mode scan_in* scan_out*}] \
  south [expr {$slice_width + 1}] [expr {$slice_width + $spine - 1}] {M5 M7}

# Anchor the port registers and the spine stages of the south ports
source $::env(FLOW_DIR)/top_stages.tcl

report_design_area
write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
