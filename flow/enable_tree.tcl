# Scan enable tree

# Return the single input and output pins of a buffer, or nothing for any other cell
proc enable_buffer_pins {inst} {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return {}
  }
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Return the center of a pin's cell in database units
proc enable_pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split pins into groups of at most size by halving along the longer side
proc enable_groups {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [enable_pin_place $pin] 0}]
  set ys [lmap pin $pins {lindex [enable_pin_place $pin] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [enable_pin_place $pin] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set high [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [enable_groups $low $size] [enable_groups $high $size]]
}

# Replace the buffers below a net with a tree of clustered buffers
# Timing-driven placement buffers a net of several thousand loads as a chain, each buffer driving about
# 28 loads and the next buffer: in S9 the scan enable reached its last SE pins through 31 of them,
# 2.4 ns at SS, beyond the slice's 2.0 ns of the shift period. Here the loads are split by place into
# groups of at most leaf_size, each driven by a buffer at its center, and those buffers again in groups
# of at most branch_size, until the root net drives one buffer. Pins listed in direct stay out of the
# groups, and each is driven from the root net through a branch_master buffer of its own beside it.
proc build_enable_tree {root leaf_master branch_master leaf_size branch_size prefix {direct {}}} {
  set block [ord::get_db_block]

  # Collect the loads and take off the buffers below the root
  set loads {}
  set direct_loads {}
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pins [enable_buffer_pins [$iterm getInst]]
      if {[llength $pins] == 2 && [lindex $pins 1] ne "" && [[lindex $pins 1] getNet] ne "NULL"} {
        lappend queue [[lindex $pins 1] getNet]
        lappend buffers [$iterm getInst]
      } elseif {[lsearch -exact $direct $iterm] >= 0} {
        lappend direct_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[lindex [enable_buffer_pins $inst] 1] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $root && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  if {[llength $direct_loads] != [llength $direct]} {
    error "enable: [expr {[llength $direct] - [llength $direct_loads]}] direct loads are not below [$root getName]"
  }
  foreach iterm [concat $loads $direct_loads] {
    $iterm disconnect
  }
  puts "enable: [llength $loads] loads of [$root getName], [llength $buffers] buffers taken off"

  # Build the tree from the loads up
  set level 0
  set pins $loads
  set size $leaf_size
  set master $leaf_master
  set total 0
  while {[llength $pins] > 1 || $level == 0} {
    set inputs {}
    set index 0
    foreach group [enable_groups $pins $size] {
      set name ${prefix}_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      set xs [lmap pin $group {lindex [enable_pin_place $pin] 0}]
      set ys [lmap pin $group {lindex [enable_pin_place $pin] 1}]
      $inst setLocation [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
        [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      $inst setPlacementStatus PLACED
      lassign [enable_buffer_pins $inst] input output
      $output connect $net
      foreach pin $group {
        $pin connect $net
      }
      lappend inputs $input
      incr index
    }
    puts "enable: level $level, $index [$master getName] for [llength $pins] loads"
    incr total $index
    set pins $inputs
    set size $branch_size
    set master $branch_master
    incr level
  }
  foreach pin $pins {
    $pin connect $root
  }
  puts "enable: [$root getName] drives [llength $pins] buffers, $total buffers in $level levels"

  # Drive each direct load through a buffer beside it
  set index 0
  foreach pin $direct_loads {
    set name ${prefix}_direct_$index
    set inst [odb::dbInst_create $block $branch_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    lassign [$pin getAvgXY] found x y
    if {!$found} {
      lassign [enable_pin_place $pin] x y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [enable_buffer_pins $inst] input output
    $output connect $net
    $pin connect $net
    $input connect $root
    incr index
  }
  if {[llength $direct_loads]} {
    puts "enable: [$root getName] drives $index direct loads through one [$branch_master getName] each"
  }
}

# Return the net below a port's single input buffer, or the port's own net
proc enable_root {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set pins [enable_buffer_pins [[lindex $loads 0] getInst]]
    if {[llength $pins] == 2 && [[lindex $pins 1] getNet] ne "NULL"} {
      return [[lindex $pins 1] getNet]
    }
  }
  return $net
}
