# Port hold cells

# Hold delay on a stream input belongs at its capturing flop. The hold repair sets its delay cells near the
# driver, which for an input is the pin, and the last of them then drives the whole wire to the flop, up to
# 363 ps of slew behind an HB4xp67. These procs find, for every stream input, the buffers and delay cells
# between the pin and its flop and move them beside the flop. Only cells that drive a single load are
# followed, so no shared logic moves.

# Return the hold cells of a chain: delay cells, and buffers that the hold repair named
proc hold_cells {chain} {
  set cells {}
  foreach inst $chain {
    if {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Return the chain of single-load buffers and delay cells from an input pin and the flop behind it
proc port_input_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return [list $chain ""]
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list $chain $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list $chain ""]
    }
    lappend chain $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list $chain ""]
}

# Move the chains that hold delay cells next to their flops and return the moved cells
# With only, a list of instance names, only those cells move.
proc move_port_hold_cells {{only {}}} {
  set block [ord::get_db_block]
  set moved {}
  set chains 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rx[0-3]_t|tx[0-3]_tready$)} [$bterm getName]]} {
      continue
    }
    lassign [port_input_chain $bterm] chain flop
    if {$flop eq "" || ![llength [hold_cells $chain]]} {
      continue
    }
    incr chains
    lassign [$flop getLocation] x y
    foreach inst $chain {
      if {[llength $only] && [lsearch -exact $only [$inst getName]] < 0} {
        continue
      }
      if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
        continue
      }
      $inst setLocation $x $y
      lappend moved $inst
    }
  }
  puts "port_hold: [llength $moved] buffers and delay cells on $chains stream inputs moved beside their flops"
  return $moved
}

# Count the hold cells on stream input chains
proc count_port_hold_cells {} {
  set count 0
  set inputs 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rx[0-3]_t|tx[0-3]_tready$)} [$bterm getName]]} {
      continue
    }
    lassign [port_input_chain $bterm] chain flop
    set cells [llength [hold_cells $chain]]
    incr count $cells
    if {$cells} {
      incr inputs
    }
  }
  puts "port_hold: $count hold cells on $inputs stream inputs"
  return $count
}
