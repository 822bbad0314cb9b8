# Scan chain stitching

# Chains are cut from vertical strips of placed flops, one clock domain at a time, and run from
# scan_in[i] to scan_out[i]. SDFH has only QN, so every flop inverts the shifted data. Expects
# scan_first_chain, scan_chain_count and scan_max_length, and optionally scan_domain_chains, a list of
# {clock port, chain index} for domains kept on chains of their own.
set block [ord::get_db_block]

# Find the clock port behind a flop through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Collect the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $x $y $inst]
}

# Assign chain indices to each domain
if {![info exists scan_domain_chains]} {
  set scan_domain_chains {}
}
set plans {}
set free_chains {}
for {set chain $scan_first_chain} {$chain < $scan_first_chain + $scan_chain_count} {incr chain} {
  lappend free_chains $chain
}
foreach {source chain} $scan_domain_chains {
  if {![dict exists $domains $source]} {
    error "scan: no flops on $source"
  }
  lappend plans [list $source [list $chain]]
  set free_chains [lsearch -all -inline -not $free_chains $chain]
}
foreach source [dict keys $domains] {
  if {[lsearch -index 0 $plans $source] < 0} {
    if {[llength $plans] != [llength $scan_domain_chains] / 2} {
      error "scan: more than one clock domain without chains of its own"
    }
    lappend plans [list $source $free_chains]
  }
}

# Order each domain's flops along vertical strips and cut the chains
# Each chain runs along its strip towards its scan_out pin, so that the path from its last flop to the
# pin, which is also a functional path, stays short.
set report [open $::env(OUT_DIR)/reports/scan_chains.txt w]
set longest 0
foreach plan $plans {
  lassign $plan source chains
  set flops [lsort -integer -index 0 [dict get $domains $source]]
  set count [llength $chains]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no ports for chain $chain"
    }
    set strip [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set heights [lsort -integer [lmap flop $strip {lindex $flop 1}]]
    set middle [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
    set pin_y [[$scan_out getBBox] yCenter]
    set strip [lsort -integer -index 1 [expr {$pin_y < $middle ? "-decreasing" : "-increasing"}] $strip]
    set members {}
    foreach flop $strip {
      lappend members [lindex $flop 2]
    }

    # End no chain on a synchronizer's first stage
    if {[llength $members] > 1 && [regexp {sync.*\.stage1} [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    # Join scan_in, the flops and scan_out
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
      odb::dbNet_destroy $tie
    }
    puts $report "chain $chain clock $source flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    set longest [expr {max($longest, [llength $members])}]
  }
}
close $report
puts "scan: [llength $plans] clock domains, longest chain $longest flops"
if {$longest > $scan_max_length} {
  puts "scan: MISS, a chain holds $longest flops, more than $scan_max_length"
}
