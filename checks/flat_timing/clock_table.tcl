# Clock arrivals at the slice ports

# Tell a top port from a pin
# Port objects have no is_port property in OpenSTA, and the fan-in and fan-out commands give a top port
# as its pin, so both are asked for.
proc is_port_object {object} {
  set type [sta::object_type $object]
  return [expr {$type eq "Port" || ($type eq "Pin" && [$object is_top_level_port])}]
}

# Group a slice port by its interface
proc port_group {name} {
  foreach {pattern group} {
    rx_* stream tx_tready tx_tready tx_* reply mgmt_req_* mgmt_req mgmt_rsp_* mgmt_rsp
    rst_core_n reset scan_in* scan_in scan_out* scan_out scan_en test test_mode test clk_core clock
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "clock-table: no group for slice port $name"
}

# List the slice's ports by group
proc slice_ports {slice} {
  set groups {}
  foreach pin [get_pins $slice/*] {
    set name [string range [get_full_name $pin] [string length $slice/] end]
    dict lappend groups [port_group $name] [list $name [get_property $pin direction]]
  }
  return $groups
}

# Split the leaf pins on a slice port's net into the inside and the outside
proc port_leaves {slice name} {
  set inside {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$name]] {
    if {![get_property $pin is_hierarchical]} {
      lappend inside $pin
    }
  }
  set outside {}
  set net [get_nets -quiet -of_objects [get_pins $slice/$name]]
  if {$net ne ""} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend outside $pin
      }
    }
    lappend outside {*}[get_ports -quiet -of_objects $net]
  }
  return [list $inside $outside]
}

# Map data pins of registers to their clock pins
proc clock_pins {pins} {
  set clocks {}
  foreach pin $pins {
    if {[is_port_object $pin]} continue
    set cell [get_cells -of_objects $pin]
    # Leave clock gates out, because they sit up the tree and are no sinks of it
    if {[string match ICG* [get_property $cell ref_name]]} continue
    if {[string match *fakeram* [get_property $cell ref_name]]} {
      set clock [get_pins -quiet [get_full_name $cell]/clk]
    } else {
      set clock [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {$clock ne "" && [get_property $clock is_clock]} {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  return [dict values $clocks]
}

# Take the early and late arrival of a clock pin, or nothing when no clock reaches it
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [list $early $late]
}

# Summarize clock pins: count, earliest early, latest late, mean of midpoints
proc summary {pins {offset 0.0}} {
  set count 0
  set low ""
  set high ""
  set sum 0.0
  foreach pin $pins {
    set times [arrivals $pin]
    if {$times eq ""} continue
    lassign $times early late
    set early [expr {$early - $offset}]
    set late [expr {$late - $offset}]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    return "registers 0"
  }
  return [format "registers %d early_ps %.1f late_ps %.1f mean_ps %.1f" $count $low $high [expr {$sum / $count}]]
}

# Write the clock table of every slice to an open channel
# Each slice's times are given both from the clock source and from its clock entry, the input of the
# first buffer inside the slice, so that they compare with the slice timed alone.
proc clock_table {channel slices} {
  set registers [all_registers -edge_triggered -clock_pins]
  foreach slice $slices {
    set entry_pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk_core]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry_pins $pin
      }
    }
    if {![llength $entry_pins]} {
      error "clock-table: no leaf load on $slice/clk_core"
    }
    # Take the first tree buffer as the entry; a net of pins at the slice edge differs by a fraction of a ps
    set entry [lindex [lsort -command {apply {{a b} {
      expr {[string match *clkbuf_0_* [get_full_name $a]] ? -1 : 1}}}} $entry_pins] 0]
    lassign [arrivals $entry] entry_early entry_late
    set entry_mid [expr {($entry_early + $entry_late) / 2.0}]
    puts $channel [format "entry %s pin %s early_ps %.1f late_ps %.1f" $slice [get_full_name $entry] \
      $entry_early $entry_late]

    # Reference of the slice's budgets: every register inside, as its own SDC takes it
    set inside_all {}
    foreach pin $registers {
      if {[string match $slice/* [get_full_name $pin]]
          && ![string match *fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend inside_all $pin
      }
    }
    puts $channel "clock $slice all inside [summary $inside_all $entry_mid]"
    puts $channel "clock $slice all absolute [summary $inside_all]"

    # Registers at each port group, on both sides of the slice edge
    set functional_inner {}
    set functional_outer {}
    dict for {group entries} [slice_ports $slice] {
      if {$group in {clock test}} continue
      set inner {}
      set outer {}
      foreach entry_port $entries {
        lassign $entry_port name direction
        lassign [port_leaves $slice $name] inside outside
        if {$direction eq "input"} {
          set loads [lsearch -all -inline -not [lmap pin $inside {
            expr {[get_property $pin direction] eq "input" ? $pin : ""}}] {}]
          set drivers [lsearch -all -inline -not [lmap pin $outside {
            expr {[is_port_object $pin] || [get_property $pin direction] eq "output" ? $pin : ""}}] {}]
          if {$loads ne ""} {
            lappend inner {*}[get_fanout -flat -endpoints_only -from $loads]
          }
          if {$drivers ne ""} {
            lappend outer {*}[get_fanin -flat -startpoints_only -to $drivers]
          }
        } else {
          set drivers [lsearch -all -inline -not [lmap pin $inside {
            expr {[get_property $pin direction] eq "output" ? $pin : ""}}] {}]
          set loads [lsearch -all -inline -not [lmap pin $outside {
            expr {[is_port_object $pin] || [get_property $pin direction] eq "input" ? $pin : ""}}] {}]
          if {$drivers ne ""} {
            lappend inner {*}[get_fanin -flat -startpoints_only -to $drivers]
          }
          if {$loads ne ""} {
            lappend outer {*}[get_fanout -flat -endpoints_only -from $loads]
          }
        }
      }
      set inner [clock_pins $inner]
      set outer [clock_pins $outer]
      if {$group ni {scan_in scan_out}} {
        lappend functional_inner {*}$inner
        lappend functional_outer {*}$outer
      }
      puts $channel "clock $slice $group inside [summary $inner $entry_mid]"
      puts $channel "clock $slice $group absolute [summary $inner]"
      puts $channel "clock $slice $group spine [summary $outer]"
    }
    set functional_inner [lsort -unique $functional_inner]
    set functional_outer [lsort -unique $functional_outer]
    puts $channel "clock $slice ports inside [summary $functional_inner $entry_mid]"
    puts $channel "clock $slice ports absolute [summary $functional_inner]"
    puts $channel "clock $slice ports spine [summary $functional_outer]"
  }

  # Reference of the top's budgets: every register outside the slices
  set top_all {}
  foreach pin $registers {
    set name [get_full_name $pin]
    if {![regexp {^u_slice[0-9]+/} $name]} {
      lappend top_all $pin
    }
  }
  puts $channel "clock top all absolute [summary $top_all]"
}
