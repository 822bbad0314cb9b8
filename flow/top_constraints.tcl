# Top repair constraints

# Read the constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as it is
# read, so every stage reads the constraints again after each new parasitics estimate or extraction. With
# aim set, the stream inputs and core outputs are aimed above the SDC by the flat reference offset.
proc read_constraints {{aim 0}} {
  set ::clock_tree_built 1
  # Read at global level, as the SDC's own variables expect.
  uplevel #0 [list read_sdc $::env(SDC)]
  set_propagated_clock [all_clocks]
  # Derate the slices' early output delays to the flat figures
  # The slice's timing model has one delay table an arc, near the late arrival, so hold from its outputs
  # read 12 ps (FF) to 24 ps (SS) better here than in the flat netlist. Repair sees those arcs 11% faster,
  # which matches the flat early delays at both corners.
  set_timing_derate -early -cell_delay 0.89 [get_cells u_slice*]
  # Leave scan_en and test_mode free, so that the shift paths get hold repair with the functional ones.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Time nothing from them for setup here. The repair runs in func, where both are constants, and in
  # shift sign-off gives the scan enable's tree 5.0 ns, which the placed buffers meet without repair.
  # The port list is built without braces, which the timer's note of the calling line cannot parse here.
  set_false_path -setup -from [get_ports [list scan_en test_mode]]
  if {$aim} {
    aim_ports
  }
}

# Return the mean arrival of every clk_core register of the chip minus the top's own, in ps, per corner
# The slices' registers are counted at their clock pin's arrival plus the latency that their views give.
proc flat_mean_offset {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set top_registers [dict size $pins]
  set offsets [dict create]
  dict for {corner top_mean} $means {
    set file [open $::env(SLICE_VIEWS)/hre_slice_$corner.latency r]
    set line [gets $file]
    close $file
    if {![regexp {^mean_ps ([0-9.]+) .* registers ([0-9]+)$} $line -> latency registers]} {
      error "constraints: no mean latency and register count in hre_slice_$corner.latency: $line"
    }
    set sum [expr {$top_registers * $top_mean}]
    set count $top_registers
    foreach slice [get_cells u_slice*] {
      set pin [sta::find_pin [get_full_name $slice]/clk_core]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $arrivals clk_core $corner]} {
        error "constraints: no clk_core arrival at [get_full_name $slice]/clk_core at $corner"
      }
      set arrival [dict get $arrivals clk_core $corner]
      set sum [expr {$sum + $registers * ($arrival + $latency * 1e-12)}]
      incr count $registers
    }
    dict set offsets $corner [expr {($sum / $count - $top_mean) * 1e12}]
  }
  return $offsets
}

# Aim the stream inputs and core outputs by the flat reference offset
# Flat timing counts the port budgets from the register nearest the mean arrival of every register of the
# chip, the slices' included, and the top's own timing from its own registers alone. When the slices'
# registers come earlier, flat hold at the inputs and flat setup at the outputs read that much worse
# (T17 at FF: means 7.75 ps apart, hold at tx1_tready 6.26 ps lower). The repair aims the largest
# offset of the corners above the SDC's figures. The scan enable and test mode, with thousands of loads,
# keep the SDC's figure. tx*_tready is aimed too, because left at the SDC's figure it read -0.15 ps of
# hold at FF in flat timing, into g_port[1].u_tx.u_skid2.skid_valid. rst_core_n is left out, as it has
# no input delay in func: a minimum delay there led the hold repair of T21d to put 113 ps at the pin,
# ahead of the gate that asserts the core reset. The sign-off constraints are unchanged.
proc aim_ports {} {
  set aim 0.0
  dict for {corner offset} [flat_mean_offset] {
    puts [format "constraints: flat mean %+.1f ps from the top's at %s" $offset $corner]
    set aim [expr {max($aim, -$offset)}]
  }
  set aim [expr {ceil($aim)}]
  puts [format "constraints: stream inputs and core outputs aimed %.0f ps above the SDC" $aim]
  set_input_delay {*}$::core_outside -min [expr {-$aim}] \
    [get_ports [concat {rx*_t* tx*_tready} $::core_scan_in]]
  set_output_delay {*}$::core_outside -max [expr {$::core_budget + $aim}] $::core_outputs
}

# Extract the routed wires and annotate every corner
# The kit has one set of extraction rules, so one extraction serves both corners.
proc read_extracted {name {aim 0}} {
  global platform out_dir corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out_dir/$name.spef
  }
  read_constraints $aim
}
