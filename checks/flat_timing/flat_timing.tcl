# Flat timing of one mode and corner

set mode $::env(MODE)
set corner $::env(CORNER)
set clocks $::env(CLOCKS)
set start [clock seconds]
proc progress {text} {
  puts "flat-timing: $::mode $::corner: [expr {[clock seconds] - $::start}] s: $text"
  flush stdout
}
proc figure {value} {
  return [format %.2f $value]
}

# The clock table and the port test
source [file join [file dirname [info script]] clock_table.tcl]

# Read the corner's cells and macros
suppress_msg 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
progress "read the $corner Liberty of LVT, RVT, SLVT and the three SRAMs"

# Link the top with the slice netlist under its four instances
read_verilog $::env(NETLIST_SLICE)
read_verilog $::env(NETLIST_TOP)
link_design hre
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
progress "linked hre with [llength $slices] slices"

# Read the parasitics, the slice's once for each copy
read_spef $::env(SPEF_TOP)
foreach slice $slices {
  read_spef -path $slice $::env(SPEF_SLICE)
}
progress "read $::env(SPEF_TOP), and $::env(SPEF_SLICE) under each slice"

# Read the constraints
# A built tree gives the port budgets their reference register, so the flag is set before the SDC.
set ::SIGNOFF_MODE $mode
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

progress "read $::env(SDC) in $mode, clocks $clocks"

# Find the scan inputs' checks that func has no path for
# OpenSTA keeps the unconditional SI checks of a scan flop whose SE is held at 0, so in func a scan input
# would be timed into SI pins whose value no flop captures. As in the slice's func view, each scan input
# is cut only to SI pins whose SE is a constant 0 under the mode's case analysis; a scan input that
# reaches any other endpoint stops the session, and so does a design without scan inputs.
proc scan_in_cuts {} {
  set cuts {}
  set ports [get_ports -quiet scan_in*]
  if {![llength $ports]} {
    error "flat-timing: the design has no scan_in ports"
  }
  foreach port $ports {
    set pins {}
    foreach pin [get_fanout -flat -endpoints_only -from $port] {
      if {[is_port_object $pin]} {
        error "flat-timing: [get_full_name $port] reaches the port [get_full_name $pin] in $::mode"
      }
      set enable [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SE]
      if {[get_property $pin lib_pin_name] ne "SI" || $enable eq ""
          || [sta::pin_sim_logic_value $enable] ne "0"} {
        error "flat-timing: [get_full_name $port] reaches [get_full_name $pin] in $::mode,\
 which no scan enable holds at 0"
      }
      lappend pins $pin
    }
    if {[llength $pins]} {
      lappend cuts [list $port $pins]
    }
  }
  return $cuts
}
set scan_in_cut_ports 0
set scan_in_cut_pins 0
if {$mode eq "func"} {
  foreach cut [scan_in_cuts] {
    lassign $cut port pins
    set_false_path -from $port -to $pins
    incr scan_in_cut_ports
    incr scan_in_cut_pins [llength $pins]
  }
  progress "cut $scan_in_cut_ports scan inputs from the $scan_in_cut_pins SI pins they reach, each held by\
 scan_en = 0"
}

# Cut the core period, to show that the check fails
proc cut_period {percent} {
  set period [get_property [get_clocks clk_core] period]
  set period [expr {$period * (100.0 - $percent) / 100.0}]
  create_clock -name clk_core -period $period [get_ports clk_core]
  if {$::clocks eq "propagated"} {
    set_propagated_clock [get_clocks clk_core]
  }
  progress "fault: clk_core period cut by $percent% to [figure $period] ps"
}

# Keep the worst path through a set of pins
proc worst_through {pins side} {
  set best ""
  foreach pin $pins {
    foreach rf {rise fall} {
      set slack [get_property $pin slack_${side}_$rf]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
      if {$best eq "" || $slack < [lindex $best 0]} {
        set best [list $slack $pin $rf]
      }
    }
  }
  return $best
}

# Name the spine stage that launches or captures a slice port
# The stage is the instance path that the facing registers share, or the top port that the net reaches.
proc facing_stage {outside direction} {
  set ports {}
  set names {}
  foreach pin $outside {
    if {[is_port_object $pin]} {
      lappend ports [get_full_name $pin]
    }
  }
  if {[llength $ports]} {
    return "port:[lindex $ports 0]"
  }
  if {$direction eq "input"} {
    set drivers [lsearch -all -inline -not [lmap pin $outside {
      expr {[get_property $pin direction] eq "output" ? $pin : ""}}] {}]
    set registers [expr {[llength $drivers] ? [get_fanin -flat -startpoints_only -to $drivers] : {}}]
  } else {
    set loads [lsearch -all -inline -not [lmap pin $outside {
      expr {[get_property $pin direction] eq "input" ? $pin : ""}}] {}]
    set registers [expr {[llength $loads] ? [get_fanout -flat -endpoints_only -from $loads] : {}}]
  }
  foreach pin $registers {
    if {[is_port_object $pin]} {
      lappend names "port:[get_full_name $pin]"
    } else {
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {![llength $names]} {
    return none
  }
  set port_names [lsearch -all -inline $names port:*]
  if {[llength $port_names]} {
    return [lindex $port_names 0]
  }
  set common [split [lindex $names 0] .]
  foreach name [lrange $names 1 end] {
    set parts [split $name .]
    set length 0
    while {$length < [llength $common] && $length < [llength $parts]
           && [lindex $common $length] eq [lindex $parts $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {[llength $common] == [llength [split [lindex $names 0] .]]} {
    set common [lrange $common 0 end-1]
  }
  set stage [join $common .]
  return [expr {$stage eq "" ? "top" : $stage}]
}

# Write the session's figures to a report
# The report is renamed into place at its end, so a report cut short is never read as whole.
proc record {report_file paths_file} {
  set report [open $report_file.part w]
  puts $report "session mode $::mode corner $::corner"
  foreach slice $::slices {
    puts $report "link $slice [get_property [get_cells $slice] ref_name] [llength [get_cells $slice/*]]"
  }
  puts $report "clocks $::clocks period_ps [figure [get_property [get_clocks clk_core] period]]"

  # Count the drivers whose loads got no parasitics
  set unannotated 0
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  puts $report "unannotated $unannotated"
  puts $report "scan_in_cut ports $::scan_in_cut_ports pins $::scan_in_cut_pins"

  # Time the whole design
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts $report "setup wns_ps [figure $setup_wns] tns_ps [figure $setup_tns]"
  puts $report "hold wns_ps [figure $hold_wns] tns_ps [figure $hold_tns]"
  progress "setup WNS [figure $setup_wns] ps, hold WNS [figure $hold_wns] ps"
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 2 > $paths_file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 2 >> $paths_file

  # Count the endpoints that no clock times
  # An endpoint that only an asynchronous input reaches, the first flop of the core reset synchronizer in
  # func, has no clock to time it. It counts as bounded, not unconstrained, where the SDC's maximum delay
  # from that input times a path to it.
  with_output_to_variable setup_check { check_setup -verbose -unconstrained_endpoints }
  set unconstrained 0
  set bounded {}
  foreach line [split $setup_check "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
        lappend bounded $name
      } else {
        incr unconstrained
      }
    }
  }
  puts $report "unconstrained $unconstrained"
  puts $report "bounded_asynchronous [llength $bounded] [join $bounded " "]"

  # Take the mean clock arrival at each slice's flops
  # The reference of a slice's port budgets is the mean arrival at its own flops, midway between the
  # early and the late arrival of each, as the slice's own constraints take it. Ideal clocks arrive at 0.
  foreach slice $::slices {
    set sum 0.0
    set count 0
    if {$::clocks eq "propagated"} {
      foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk_core] {
        if {![string match $slice/* [get_full_name $pin]]
            || [string match *fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
          continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} continue
        set sum [expr {$sum + ($early + $late) / 2.0}]
        incr count
      }
    }
    set mean [expr {$count ? $sum / $count : 0.0}]
    set reference($slice) $mean
    puts $report "reference $slice registers $count mean_ps [figure $mean]"
  }

  # Record the worst paths through every slice port
  # OpenSTA times a net that crosses the slice edge as one net, so its wire is counted outside the
  # slice: an input is split at the first cell inside, an output at the last cell inside.
  set ports {}
  foreach pin [get_pins u_slice0/*] {
    lappend ports [list [string range [get_full_name $pin] [string length u_slice0/] end] \
      [get_property $pin direction]]
  }
  set recorded 0
  foreach slice $::slices {
    foreach entry $ports {
      lassign $entry name direction
      set inner_pins {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/$name]] {
        if {![get_property $pin is_hierarchical]} {
          lappend inner_pins $pin
        }
      }
      set through {}
      set driver ""
      if {$direction eq "input"} {
        foreach pin $inner_pins {
          if {[get_property $pin direction] eq "input"} {
            lappend through $pin
          }
        }
      } else {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $slice/$name]]] {
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend through $pin
          }
        }
        foreach pin $inner_pins {
          if {[get_property $pin direction] eq "output"} {
            set driver $pin
          }
        }
      }
      set setup [worst_through $through max]
      set hold [worst_through $through min]
      if {$setup eq "" || ($direction ne "input" && $driver eq "")} {
        puts $report "port $slice $name $direction none"
        continue
      }
      lassign $setup setup_slack pin rf
      set split_pin [expr {$direction eq "input" ? $pin : $driver}]
      set hold_slack [expr {$hold eq "" ? "none" : [figure [lindex $hold 0]]}]
      set early_split none
      if {$hold ne ""} {
        set hold_split [expr {$direction eq "input" ? [lindex $hold 1] : $driver}]
        set early_split [figure [get_property $hold_split arrival_min_[lindex $hold 2]]]
      }
      set outside {}
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $slice/$name]]] {
        if {![get_property $leaf is_hierarchical]} {
          lappend outside $leaf
        }
      }
      lappend outside {*}[get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $slice/$name]]]
      puts $report "port $slice $name $direction setup_ps [figure $setup_slack] hold_ps $hold_slack\
 split_arrival_ps [figure [get_property $split_pin arrival_max_$rf]] split_pin [get_full_name $split_pin]\
 early_split_arrival_ps $early_split stage [facing_stage $outside $direction]"
      incr recorded
    }
  }
  # Record the worst paths through the top's own ports
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    set name [get_full_name $port]
    # A top port's net carries the port's name in the final netlist
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      puts $report "top_port $name $direction none"
      continue
    }
    set through {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} continue
      if {($direction eq "input" && [get_property $pin direction] eq "input")
          || ($direction eq "output" && [get_property $pin direction] eq "output")} {
        lappend through $pin
      }
    }
    set setup [worst_through $through max]
    set hold [worst_through $through min]
    puts $report "top_port $name $direction setup_ps [expr {$setup eq "" ? "none" : [figure [lindex $setup 0]]}]\
 hold_ps [expr {$hold eq "" ? "none" : [figure [lindex $hold 0]]}]"
  }

  # Record the values that case analysis gives the test controls
  # The value is read at the first cells that the port drives, at the top and inside each slice.
  foreach name {scan_en test_mode} {
    foreach level [concat top $::slices] {
      set net [get_nets -quiet [expr {$level eq "top" ? $name : "$level/$name"}]]
      set values {}
      foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
            && ($level eq "top" || [string match $level/* [get_full_name $pin]])} {
          lappend values [sta::pin_sim_logic_value $pin]
        }
      }
      set values [lsort -unique $values]
      puts $report "case $level $name [expr {[llength $values] ? [join $values ,] : "none"}]"
    }
  }

  # Follow the scan enable to its endpoints inside each slice
  # In shift scan_en is timed, and its tree reaches every SE and TE pin of the slice. The latest arrival
  # over those pins is recorded beside the port's worst path, along with the endpoints by pin name.
  if {$::mode eq "shift"} {
    foreach slice $::slices {
      set starts {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/scan_en]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
            && [string match $slice/* [get_full_name $pin]]} {
          lappend starts $pin
        }
      }
      set kinds {}
      set latest ""
      set endpoints [expr {[llength $starts] ? [get_fanout -flat -endpoints_only -from $starts] : {}}]
      foreach pin $endpoints {
        if {[is_port_object $pin] || ![string match $slice/* [get_full_name $pin]]} {
          dict incr kinds outside
          continue
        }
        set kind [get_property $pin lib_pin_name]
        dict incr kinds $kind
        if {$kind ni {SE TE}} continue
        foreach rf {rise fall} {
          set arrival [get_property $pin arrival_max_$rf]
          if {$arrival eq "" || abs($arrival) > 1e6} continue
          if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $pin]
          }
        }
      }
      set counts [join [lmap {kind count} $kinds {format %s=%d $kind $count}] ,]
      set latest_text "latest_ps none latest_pin none"
      if {$latest ne ""} {
        set latest_text "latest_ps [figure [lindex $latest 0]] latest_pin [get_full_name [lindex $latest 1]]"
      }
      puts $report "fanout $slice scan_en endpoints [llength $endpoints]\
 pins [expr {$counts eq "" ? "none" : $counts}] $latest_text"
    }
  }

  # Record the clock arrivals at both sides of every slice port
  clock_table $report $::slices
  puts $report "end"
  close $report
  file rename -force $report_file.part $report_file
  progress "recorded $recorded port paths over [llength $::slices] slices in $report_file"
}


# Time the session as given, and once more with a cut period when asked
if {[info exists ::env(PERIOD_CUT_PCT)] && $::env(PERIOD_CUT_PCT) ne ""} {
  cut_period $::env(PERIOD_CUT_PCT)
}
record $::env(REPORT) $::env(PATHS)
if {[info exists ::env(FAULT_REPORT)] && $::env(FAULT_REPORT) ne ""} {
  cut_period $::env(FAULT_CUT_PCT)
  record $::env(FAULT_REPORT) $::env(FAULT_PATHS)

  # Release scan_en from case analysis, to show that the scan-input cut then finds no proof
  if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    if {[catch {scan_in_cuts} message]} {
      progress "fault scan_en released: caught: $message"
    } else {
      progress "fault scan_en released: not caught, every scan input still proved to reach only held SI pins"
    }
  }
}
