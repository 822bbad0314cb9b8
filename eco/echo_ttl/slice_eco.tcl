# ECO echo_ttl on the routed slice: patch cells

set corners {SS FF}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set prefix eco_echo_ttl_
file mkdir $out_dir/reports
read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Note every cell's master and place and every net's pins
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]
  }]]
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $start_cells] cells and [dict size $before] nets in the start database"

# Take the fill out, so that the new cells find free sites
remove_fillers

# Index the flops by register name
# odb keeps the netlist's escaped brackets, and each flop name ends in the cell type that synthesis
# inferred ($_DFF_P_ and the like).
set flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend flops [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]] $inst
  }
}

proc flop {register} {
  global flops
  if {![dict exists $flops $register] || [llength [dict get $flops $register]] != 1} {
    error "eco: no single flop holds $register"
  }
  return [lindex [dict get $flops $register] 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return $net
}

# Map the patch's ports to the slice's nets
# Register inputs take the flop's QN net, data_old the net on the output register's D pin, and
# data_new a new net that the D pin moves to.
proc data_bit {index} {
  return [expr {$index < 16 ? 72 + $index : 80 + $index}]
}
set port_nets [dict create]
set moved_pins {}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set port_nets "emit_beat_n\[$bit\]" [pin_net [flop "u_reply_rewrite.emit_beat\[$bit\]"] QN]
  dict set port_nets "emit_last_beat_n\[$bit\]" [pin_net [flop "u_reply_rewrite.emit_last_beat\[$bit\]"] QN]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set port_nets "emit_kind_n\[$bit\]" [pin_net [flop "u_reply_rewrite.emit_kind\[$bit\]"] QN]
}
foreach bit {0 1 2 3} lane {9 10 12 13} {
  dict set port_nets "emit_last_keep_n\[$bit\]" [pin_net [flop "u_reply_rewrite.emit_last_keep\[$lane\]"] QN]
}
dict set port_nets fifo_head_n [pin_net [flop u_reply_rewrite.fifo_head] QN]
for {set bit 0} {$bit < 24} {incr bit} {
  set word_bit [expr {$bit < 8 ? 208 + $bit : 216 + $bit}]
  foreach word {0 1} {
    dict set port_nets "word${word}_n\[$bit\]" \
      [pin_net [flop "u_reply_rewrite.g_fifo\[$word\].word\[$word_bit\]"] QN]
  }
}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [flop "tx_tdata\[[data_bit $bit]\]"]
  dict set port_nets "data_old\[$bit\]" [pin_net $register D]
  set net [odb::dbNet_create $block "${prefix}tx_tdata_[data_bit $bit]"]
  dict set port_nets "data_new\[$bit\]" $net
  lappend moved_pins [list [$register findITerm D] $net]
}

# Read the patch netlist
set file [open $::env(PATCH_NETLIST)]
set text [read $file]
close $file
set patch_cells {}
foreach {match master name body} [regexp -all -inline {\n  (\S+_ASAP7_75t_\S+) (\S+) +\(([^;]*)\);} $text] {
  lappend patch_cells $master $name [regexp -all -inline {\.(\w+)\(([^)]*)\)} $body]
}
if {[regexp {\n  assign } $text]} {
  error "eco: the patch netlist has an assign, which has no cell"
}

# Create the patch cells and their nets
# Names of the patch netlist lose their escapes, brackets and dots, so that the DEF needs no escapes.
proc patch_name {name} {
  return [string trim [string map {\\ {} [ _ ] {} . _} $name] "_ "]
}
set new_cells {}
foreach {master name pins} $patch_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] "$prefix[patch_name $name]"]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend new_cells $inst
  foreach {match pin net_name} $pins {
    set net_name [string trim $net_name]
    if {![dict exists $port_nets $net_name]} {
      dict set port_nets $net_name [odb::dbNet_create $block "${prefix}net_[patch_name $net_name]"]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [dict get $port_nets $net_name]
  }
}
foreach pair $moved_pins {
  lassign $pair iterm net
  $iterm disconnect
  $iterm connect $net
}
puts "eco: [llength $new_cells] patch cells added, [llength $moved_pins] D pins moved to the patch"

# Check that every patch port met a net
foreach port [dict keys $port_nets] {
  if {[llength [[dict get $port_nets $port] getITerms]] < 2} {
    error "eco: patch net $port has [llength [[dict get $port_nets $port] getITerms]] pins"
  }
}

# Set each patch cell at the mean place of the pins it joins
# Pins of start cells stay put, and the patch cells move toward them a few times over.
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] {0 0 0}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set name [$other_inst getName]
        if {[dict exists $places $name]} {
          lassign [dict get $places $name] x y placed
          if {!$placed} {
            continue
          }
        } else {
          lassign [$other_inst getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y placed
  if {!$placed} {
    error "eco: [$inst getName] joins no placed pin"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize only the patch cells
# Every start cell is locked, and each patch cell keeps two sites clear on both sides, so that the
# groups of patch cells spread and no routed neighbour loses the access to its pins.
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    dpl::set_padding_inst $inst 2 2
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "eco: patch cells legalized, largest move [format %.1f [expr {$displacement / 1000.0}]] um"

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      incr moved
      puts "eco: start cell $name moved"
    }
  }
}
if {$moved > 0} {
  error "eco: $moved start cells moved"
}

# Take the wires off every changed net
# A net whose pins the patch changed is routed again as a whole, in the routing session.
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
set file [open $out_dir/eco_changed_nets.txt w]
puts $file [join [lsort $rerouted] "\n"]
close $file
puts "eco: [llength $rerouted] changed nets to route"

# Write the patched database for the routing session
write_db $out_dir/eco_placed.odb
puts "eco: wrote $out_dir/eco_placed.odb"
