# Placed design gate

# Reads ODB with the level's SDC and stops on an unconstrained endpoint, an unconnected supply pin or an
# illegal macro. Unmatched constraints are caught from the log by run.sh.
source $::env(FLOW_DIR)/platform.tcl

# Read the slice's views at the top
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  read_lef $::env(SLICE_VIEWS)/hre_slice.lef
  read_liberty -corner SS $::env(SLICE_VIEWS)/hre_slice_SS.lib
}
read_db $::env(ODB)
set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set failures 0
set block [ord::get_db_block]

# Damage the design on request, to show that each check catches its fault
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]
switch -- $fault {
  "" {}
  unconstrained {
    delete_clock [get_clocks clk_core]
  }
  unmatched {
    set_false_path -to [get_pins no_such_instance/D]
  }
  supply {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
          }
        }
        break
      }
    }
  }
  macro {
    set moved {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend moved $inst
      }
    }
    set first [lindex $moved 0]
    set second [lindex $moved 1]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
  }
  default {
    error "placed-check: unknown fault $fault"
  }
}

# Check the timing setup
# Only in func: with scan_en held at 1, OpenSTA passes no edge through the clock gates, so every gated
# register reads as unconstrained in shift although sign-off times it.
set report $::env(REPORT_DIR)/check_setup_$::env(MODE).txt
check_setup -verbose > $report
set handle [open $report]
set lines [string trim [read $handle]]
close $handle
if {$::env(MODE) ne "func"} {
  puts "placed-check: note check_setup in $::env(MODE) is not judged here: [lindex [split $lines "\n"] 0]"
} elseif {$lines ne ""} {
  puts "placed-check: FAIL check_setup in $::env(MODE) reports:"
  puts [join [lrange [split $lines "\n"] 0 20] "\n"]
  incr failures
} else {
  puts "placed-check: pass check_setup in $::env(MODE): no unconstrained endpoint, unclocked register or loop"
}

# Check every supply pin
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supplies < 5} {
        puts "placed-check: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "placed-check: FAIL supplies: $open_supplies unconnected supply pins"
  incr failures
} else {
  puts "placed-check: pass supplies: every supply pin is on a net"
}

# Check the macros: placed and fixed, inside the die, apart from each other
set core [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$inst getPlacementStatus]
  set overlap 0
  foreach other $macros {
    if {$other ne $inst} {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        set overlap 1
      }
    }
  }
  if {!$inside || $overlap || $status ni {FIRM LOCKED COVER}} {
    puts "placed-check: illegal macro [$inst getName]: status $status, inside the die $inside, overlap $overlap"
    incr bad_macros
  }
}
if {$bad_macros} {
  puts "placed-check: FAIL macros: $bad_macros of [llength $macros] illegal"
  incr failures
} else {
  puts "placed-check: pass macros: [llength $macros] placed, fixed, inside the die and apart"
}

if {$failures} {
  exit 1
}
