# Slice floorplan

source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
read_verilog $out_dir/synth.v
link_design hre_slice

# Swap in scan flops
source $::env(FLOW_DIR)/scan_replace.tcl

# Size the block
# Cells, macros and taps fill 54% of the core, and the die is 1.5 times as high as it is wide. The core
# sits 0.864 um inside the die at the sides and 2.16 um at the top and bottom, so the outer rails keep
# their vias. Heights are multiples of 2.16 um (eight rows) and widths of 0.432 um (eight sites), so the
# slice drops onto the top's grids. The taps follow the floorplan, so it is made twice: once to count
# them, and once with their area added.
set block [ord::get_db_block]
set utilization 0.54
set aspect 1.5
set margin_x 0.864
set margin_y 2.16

proc instance_area {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

proc make_floorplan {area} {
  global utilization aspect margin_x margin_y die_width die_height core_size platform primary
  set core_area [expr {$area / $utilization}]
  set linear [expr {2 * $margin_x + 2 * $margin_y / $aspect}]
  set exact [expr {($linear + sqrt($linear * $linear - 4 / $aspect * (4 * $margin_x * $margin_y - $core_area))) * $aspect / 2}]

  # Take the grid point nearest the utilization, with the aspect ratio kept within 0.5%
  set best {}
  foreach height [list [expr {floor($exact / 2.16) * 2.16}] [expr {ceil($exact / 2.16) * 2.16}]] {
    set narrowest [expr {int(ceil($height / $aspect / 1.005 / 0.432))}]
    set widest [expr {int(floor($height / $aspect / 0.995 / 0.432))}]
    for {set sites $narrowest} {$sites <= $widest} {incr sites} {
      set width [expr {$sites * 0.432}]
      set error [expr {abs($area / (($width - 2 * $margin_x) * ($height - 2 * $margin_y)) - $utilization)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $width $height]
      }
    }
  }
  lassign $best - die_width die_height
  set core_size [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
    -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  source $::env(FLOW_DIR)/slice_macros.tcl
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary \
    -halo_width_x 2 -halo_width_y 2
}

# Count the taps of a first floorplan
set design_area [instance_area *]
puts "floorplan: first pass, to count the taps"
make_floorplan $design_area
set tap_area [instance_area TAPCELL*]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Make the floorplan with them
puts "floorplan: second pass, with the taps"
make_floorplan [expr {$design_area + $tap_area}]
puts [format "floorplan: %.1f um2 of cells, macros and taps, die %.3f x %.3f um (%.4f high by wide), core utilization %.1f%%" \
  [instance_area *] $die_width $die_height [expr {$die_height / $die_width}] [expr {100.0 * [instance_area *] / $core_size}]]

# Place the pins on the east edge
# The stream pins take the northern third, receive above reply, and the management, clock, reset, test
# and scan pins sit below them. Each group runs in bus order from north to south, on M4 tracks spread
# evenly over its stretch of the edge.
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

proc place_pin_group {names low high} {
  global die_width die_height
  set pitch 0.048
  set offset 0.012
  set first [expr {int(ceil(($low * $die_height - $offset) / $pitch))}]
  set last [expr {int(floor(($high * $die_height - $offset) / $pitch))}]
  set count [llength $names]
  set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  if {$count > 1 && $step < 3} {
    error "pins: [lindex $names 0] and [expr {$count - 1}] more need more than [expr {$high - $low}] of the edge"
  }
  set track [expr {$last - (($last - $first) - $step * ($count - 1)) / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $die_width [expr {$offset + $track * $pitch}]] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    incr track -$step
  }
  puts [format "pins: %d pins from %s down to %s, %.3f um apart" $count [lindex $names 0] [lindex $names end] [expr {$step * $pitch}]]
}

place_pin_group [port_names {rx_tvalid rx_tlast rx_tuser rx_tkeep* rx_tdata*}] 0.835 0.995
place_pin_group [port_names {tx_tvalid tx_tready tx_tlast tx_tkeep* tx_tdata*}] 0.670 0.830
place_pin_group [port_names {mgmt_req_valid mgmt_req_write mgmt_req_addr* mgmt_req_wdata* mgmt_rsp_valid mgmt_rsp_err mgmt_rsp_rdata*}] 0.50 0.64
place_pin_group [port_names {clk_core rst_core_n}] 0.455 0.465
place_pin_group [port_names {scan_en test_mode scan_in* scan_out*}] 0.22 0.42

# Build the power grid
source $::env(FLOW_DIR)/slice_pdn.tcl

report_design_area
write_db $out_dir/floorplan.odb
puts "floorplan: wrote $out_dir/floorplan.odb"
