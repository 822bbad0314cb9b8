# Scan enable tree of one level in shift

set level $::env(LEVEL)
set corner $::env(CORNER)
set start [clock seconds]
proc progress {text} {
  puts "scan-enable: $::level $::corner: [expr {[clock seconds] - $::start}] s: $text"
  flush stdout
}
proc figure {value} {
  return [format %.2f $value]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}

# Read the kit, the slice views at the top, and the routed level
set corners [list $corner]
source $::env(FLOW_DIR)/platform.tcl
if {$level eq "hre"} {
  read_lef $::env(SLICE_VIEWS)/hre_slice.lef
  read_liberty -corner $corner $::env(SLICE_VIEWS)/hre_slice_$corner.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
progress "read $::env(ODB) and $::env(SPEF)"

# Read the shift constraints on the built tree
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set port_pin [sta::find_pin scan_en]
set held [sta::pin_sim_logic_value $port_pin]
if {$held ne "X"} {
  error "scan-enable: the shift constraints hold scan_en at $held, so its tree is not timed"
}
set period [get_property [get_clocks clk_core] period]
progress "read $::env(SDC) in shift, clk_core period [figure $period] ps"

# Walk the tree from the port
# Buffers, inverters and delay cells belong to the tree. Every other input pin that it reaches ends it:
# a scan flop's SE, a clock gate's SE (its test enable), a slice's scan_en pin, or logic (other).
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set queue [list $port_net]
set tree_nets {}
set tree_cells {}
set sinks [dict create se {} te {} slice {} other {}]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]/$pin
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend tree_cells $master
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[string match SDF* $master] && $pin eq "SE"} {
      dict lappend sinks se [list $name $master]
    } elseif {[string match ICG* $master] && $pin eq "SE"} {
      dict lappend sinks te [list $name $master]
    } elseif {$master eq "hre_slice"} {
      dict lappend sinks slice [list $name $master]
    } else {
      dict lappend sinks other [list $name $master]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict lappend sinks other [list [$bterm getName] port]
    }
  }
}
# Count every scan flop and clock gate of the level, reached or not
set all_se 0
set all_te 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr all_se
  } elseif {[string match ICG* $master]} {
    incr all_te
  }
}
progress "tree of [llength $tree_cells] cells on [llength $tree_nets] nets, [llength [dict get $sinks se]] SE pins,\
 [llength [dict get $sinks te]] clock gate SE pins, [llength [dict get $sinks slice]] slice pins,\
 [llength [dict get $sinks other]] other loads"

# Time the level
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
progress "worst slack of the level: setup [figure $setup_wns] ps, hold [figure $hold_wns] ps"

set report [open $::env(REPORT).part w]
puts $report "session level $level corner $corner mode shift period_ps [figure $period]"

# Record the port's own arrival
proc arrivals {pin} {
  set early {}
  set late {}
  foreach rf {rise fall} {
    set value [get_property $pin arrival_min_$rf]
    if {$value ne "" && abs($value) < 1e9} {
      lappend early $value
    }
    set value [get_property $pin arrival_max_$rf]
    if {$value ne "" && abs($value) < 1e9} {
      lappend late $value
    }
  }
  if {![llength $early] || ![llength $late]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
set port_arrival [arrivals $port_pin]
if {![llength $port_arrival]} {
  error "scan-enable: scan_en has no arrival, so no input delay reaches it"
}
puts $report "port scan_en early_ps [figure [lindex $port_arrival 0]] late_ps [figure [lindex $port_arrival 1]]"

# Count the tree's cells by master
foreach master [lsort -unique $tree_cells] {
  puts $report "cell $master [llength [lsearch -all -exact $tree_cells $master]]"
}
puts $report "buffers [llength $tree_cells]"
foreach {group members} $sinks {
  puts $report "sinks $group [llength $members]"
}
puts $report "level se $all_se te $all_te"
foreach entry [dict get $sinks other] {
  puts $report "other [plain [join $entry]]"
}

# Catch a report's text
# The timer's reports reach no variable inside openroad, so each goes through a file.
proc captured {args} {
  set file $::env(REPORT).capture
  {*}$args > $file
  set channel [open $file r]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# Check slew, capacitance and fanout on every net of the tree
# Each net is judged by a load pin, since the timer takes no port as a net's handle. The limits are the
# timer's own, the tighter of the SDC's and Liberty's.
proc net_checks {net} {
  set handle ""
  foreach iterm [$net getITerms] {
    set handle [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$handle ne "NULL" && $handle ne ""} break
  }
  if {$handle eq "" || $handle eq "NULL"} {
    error "scan-enable: no pin of net [$net getName] is known to the timer"
  }
  set text [captured report_check_types -max_slew -max_capacitance -max_fanout \
    -net [get_nets -of_objects $handle]]
  set found [dict create]
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|fanout|capacitance)\s*$} $line -> kind]} {
      set section $kind
      continue
    }
    if {$section ne "" && [regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+) \((MET|VIOLATED)\)} $line \
        -> pin limit value slack]} {
      dict set found $section [list $pin $limit $value]
      set section ""
    }
  }
  # Count the port's loads, because the timer checks no fanout or capacitance at a port
  if {[llength [$net getBTerms]] && ![dict exists $found fanout]} {
    set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm getIoType}] INPUT]]
    dict set found fanout [list scan_en none $loads]
    dict set found capacitance [list scan_en none none]
  }
  foreach kind {slew fanout capacitance} {
    if {![dict exists $found $kind]} {
      error "scan-enable: no max $kind check read on net [$net getName]:\n$text"
    }
  }
  return $found
}
foreach net $tree_nets {
  set found [net_checks $net]
  lassign [dict get $found slew] slew_pin slew_limit slew
  lassign [dict get $found capacitance] cap_pin cap_limit cap
  lassign [dict get $found fanout] fanout_pin fanout_limit fanout
  puts $report "net [plain [$net getName]] fanout [expr {int($fanout)}] fanout_limit $fanout_limit\
 slew_ps $slew slew_limit_ps $slew_limit slew_pin $slew_pin cap_ff $cap cap_limit_ff $cap_limit cap_pin $cap_pin"
}
progress "checked slew, capacitance and fanout on [llength $tree_nets] nets"

# Count the tree's drivers without parasitics
set annotation [captured report_parasitic_annotation -report_unannotated]
set unannotated_names {}
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unannotated_names $name
  }
}
set unannotated 0
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"
        && [lsearch -exact $unannotated_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] >= 0} {
      incr unannotated
    }
  }
}
if {[lsearch -exact $unannotated_names scan_en] >= 0} {
  incr unannotated
}
puts $report "unannotated $unannotated"

# Record the arrival and slack at each group of ends
proc slack_of {pin side} {
  set worst ""
  foreach rf {rise fall} {
    set value [get_property $pin slack_${side}_$rf]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e9} continue
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}
foreach group {se te slice other} {
  set members [dict get $sinks $group]
  if {![llength $members]} continue
  set earliest ""
  set latest ""
  set worst_setup ""
  set worst_hold ""
  set untimed_setup 0
  set untimed_hold 0
  set crossing_hold 0
  foreach member $members {
    set name [lindex $member 0]
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "scan-enable: the timer does not know $name"
    }
    set range [arrivals $pin]
    if {![llength $range]} {
      error "scan-enable: no arrival at $name"
    }
    lassign $range early late
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early $name]
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $name]
    }
    if {$group in {se te}} {
      set setup [slack_of $pin max]
      set hold [slack_of $pin min]
      if {$setup eq ""} {
        incr untimed_setup
      } elseif {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup $name]
      }
      if {$hold eq ""} {
        # Count apart the pins of other clocks, whose hold the SDC cuts as a crossing's
        set clock_pin [sta::find_pin [file dirname $name]/CLK]
        set clock_names [expr {$clock_pin eq "" || $clock_pin eq "NULL" ? {}
          : [lmap clock [get_property $clock_pin clocks] {get_name $clock}]}]
        if {[llength $clock_names] && "clk_core" ni $clock_names} {
          incr crossing_hold
        } else {
          incr untimed_hold
        }
      } elseif {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $name]
      }
    }
  }
  set line "arrival $group pins [llength $members] earliest_ps [figure [lindex $earliest 0]] earliest_pin\
 [plain [lindex $earliest 1]] latest_ps [figure [lindex $latest 0]] latest_pin [plain [lindex $latest 1]]"
  if {$group in {se te}} {
    append line " untimed_setup $untimed_setup untimed_hold $untimed_hold crossing_hold $crossing_hold"
    foreach {label worst} [list setup $worst_setup hold $worst_hold] {
      if {$worst eq ""} {
        append line " ${label}_ps none ${label}_pin none"
      } else {
        append line " ${label}_ps [figure [lindex $worst 0]] ${label}_pin [plain [lindex $worst 1]]"
      }
    }
  }
  puts $report $line
}

# Record the worst scan_en path into each path group
foreach {side delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $report "path $side none"
    continue
  }
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $report "path $side clock $clock_name slack_ps [figure [get_property $path slack]]\
 endpoint [get_full_name [get_property $path endpoint]]"
  }
}

# Hold each slice pin to the slice's own budget
# The slice's input delay of scan_en counts from the mean clock arrival at its registers, which is the
# arrival at its clk_core pin plus the latency that its views give.
if {$level eq "hre"} {
  set file [open $::env(SLICE_VIEWS)/hre_slice_$corner.latency r]
  set line [gets $file]
  close $file
  if {![regexp {^mean_ps ([0-9.]+) } $line -> latency]} {
    error "scan-enable: no mean latency in hre_slice_$corner.latency: $line"
  }
  set outside [expr {$::env(SLICE_OUTSIDE_PCT) / 100.0 * $period}]
  foreach member [dict get $sinks slice] {
    set name [lindex $member 0]
    set slice [file dirname $name]
    set clock_arrival [get_property [sta::find_pin $slice/clk_core] arrival_max_rise]
    if {$clock_arrival eq "" || abs($clock_arrival) > 1e9} {
      error "scan-enable: no clock arrival at $slice/clk_core"
    }
    set reference [expr {$clock_arrival + $latency}]
    lassign [arrivals [sta::find_pin $name]] early late
    puts $report "slice [plain $name] latest_ps [figure $late] limit_ps [figure [expr {$reference + $outside}]]\
 earliest_ps [figure $early] reference_ps [figure $reference] latency_ps $latency"
  }
}

puts $report "end"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
progress "wrote $::env(REPORT)"
