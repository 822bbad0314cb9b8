# Start and end points of every hold cell

set level $::env(LEVEL)
set corners {FF}
source $::env(FLOW_DIR)/platform.tcl
if {$level eq "hre"} {
  read_lef $::env(SLICE_VIEWS)/hre_slice.lef
  read_liberty -corner FF $::env(SLICE_VIEWS)/hre_slice_FF.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
puts "hold-cells: read $::env(ODB)"

# Check that every cell of the level has its Liberty view
# A cell without one has no arcs, so the fan-in and fan-out searches would stop at it unseen.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] 1
}
set missing {}
foreach master [dict keys $masters] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  error "hold-cells: no Liberty view of [llength $missing] masters: [lrange $missing 0 9]"
}
puts "hold-cells: Liberty views found for all [dict size $masters] masters"

# Sort a start or end point into its kind
proc is_port_object {object} {
  set type [sta::object_type $object]
  return [expr {$type eq "Port" || ($type eq "Pin" && [$object is_top_level_port])}]
}
proc point_kind {pin side} {
  if {[is_port_object $pin]} {
    if {$side eq "start" && [regexp {^rx[0-3]_t} [get_full_name $pin]]} {
      return stream
    }
    return [expr {$side eq "start" ? "port" : "data"}]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return macro
  }
  if {$master eq "hre_slice"} {
    return slice
  }
  if {$side eq "start"} {
    return [expr {[regexp {^(SDF|DFF)} $master] ? "reg" : "other"}]
  }
  if {[string match SDF* $master] && $name eq "SI"} {
    return scan
  }
  if {$name eq "SE"} {
    return enable
  }
  return data
}

# Follow each hold cell to its start and end points
# Delay cells under other names are listed apart, because only the repair's hold* cells are counted.
set report [open $::env(REPORT).part w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    if {[string match HB* [[$inst getMaster] getName]]} {
      puts $report "delay $name [[$inst getMaster] getName]"
    }
    continue
  }
  set starts {}
  set ends {}
  set first_start none
  set first_end none
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      foreach point [get_fanin -flat -startpoints_only -to $pin] {
        dict set starts [point_kind $point start] 1
        if {$first_start eq "none"} {
          set first_start [get_full_name $point]
        }
      }
    } else {
      foreach point [get_fanout -flat -endpoints_only -from $pin] {
        dict set ends [point_kind $point end] 1
        if {$first_end eq "none"} {
          set first_end [get_full_name $point]
        }
      }
    }
  }
  set start_kinds [expr {[dict size $starts] ? [join [lsort [dict keys $starts]] +] : "none"}]
  set end_kinds [expr {[dict size $ends] ? [join [lsort [dict keys $ends]] +] : "none"}]
  puts $report "$name [[$inst getMaster] getName] $start_kinds $end_kinds $first_start $first_end"
  incr count
}
puts "hold-cells: followed $count hold cells"

# Count the hold cells on each stream input's own chain
# The chain runs from the pin through buffers and delay cells that drive one load each, up to the flop.
if {$level eq "hre"} {
  set total 0
  set inputs 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rx[0-3]_t|tx[0-3]_tready$)} [$bterm getName]]} continue
    set cells 0
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} break
      set load_inst [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} break
      if {[string match hold* [$load_inst getName]]} {
        incr cells
      }
      set net "NULL"
      foreach iterm [$load_inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    puts $report "chain [$bterm getName] $cells"
    incr total $cells
    if {$cells} {
      incr inputs
    }
  }
  puts "hold-cells: $total hold cells on the chains of $inputs stream inputs"
}
puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
