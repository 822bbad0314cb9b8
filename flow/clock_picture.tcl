# Clock tree picture

# Write the outline, blocks and keep-outs as boxes, and every clock net from its driver to each load as
# a line, all in um, for clock_picture.py to draw.
source $::env(FLOW_DIR)/platform.tcl
read_lef $::env(SLICE_LEF)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(SHAPES) w]

# Write the floor
proc box_line {kind box} {
  global dbu
  return [format "box %s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [box_line block [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout [$blockage getBBox]]
}

# Return the centre of an instance or pin box in um
proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Walk each clock from its port
# A net is drawn by the kind of its driver: the port and the trunk buffers, the taps, slice branches and
# delay chains, the built tree up to the clock gates, and the gated branches below them.
set lines 0
foreach clock {clk_core clk_reg} {
  set bterm [$block findBTerm $clock]
  set queue [list [list [$bterm getNet] [centre [$bterm getBBox]] trunk 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net from kind gated
    # Skip the outputs of the tree builder's dummy loads, which drive nothing
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set to [centre [$inst getBBox]]
      if {[[$inst getMaster] isBlock]} {
        set to [centre [$iterm getBBox]]
      }
      puts $out "line $kind [join $from] [join $to]"
      incr lines
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match BUF* $master]} {
        set next [expr {$gated ? "gated" : "tree"}]
        if {[string match clktrunk_* $name]} {
          set next trunk
        } elseif {[regexp {^clk(tap|branch|delay)_} $name]} {
          set next tap
        }
        lappend queue [list [[$inst findITerm Y] getNet] $to $next $gated]
      } elseif {[string match ICG* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $to gated 1]
      }
    }
  }
}
close $out
puts "picture: $lines clock connections written to $::env(SHAPES)"
