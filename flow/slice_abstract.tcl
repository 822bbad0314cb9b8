# Routed slice views

set view $::env(VIEW)
if {$view eq "timing"} {
  # Load one corner alone, because with several corners every model gets the slow clock-to-output
  set corners [list $::env(CORNER)]
}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
set view_dir $out_dir/abstract
file mkdir $view_dir
read_db $out_dir/final.odb

if {$view eq "layout"} {
  # Write the parasitics and the netlist
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/hre_slice.spef
  write_verilog $view_dir/hre_slice.v
  puts "abstract: wrote $view_dir/hre_slice.spef and hre_slice.v"

  # Write the abstract
  # Every layer up to M6 is blocked over the slice, and the M6 straps stay as its power pins.
  write_abstract_lef -bloat_occupied_layers $view_dir/hre_slice.lef
  puts "abstract: wrote $view_dir/hre_slice.lef"
  exit
}

# Time the routed slice in one mode with its own parasitics
# The SDC is read without its driving cell, which write_timing_model would add to every arc.
set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set name hre_slice_${mode}_$corner
read_spef $view_dir/hre_slice.spef
set ::timing_model_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC leaves the scan enable free in shift and times it as an input, so both settings of every scan
# mux are timed there and the shift model gets arcs on scan_en. Stop if it is held, because OpenSTA
# passes no clock edge through an ICG whose SE is held at 1 and the gated flops would lose their arcs.
if {$mode eq "shift" && [sta::pin_sim_logic_value [sta::find_pin scan_en]] ne "X"} {
  error "abstract: the shift constraints hold scan_en at [sta::pin_sim_logic_value [sta::find_pin scan_en]]"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the clock latency of the slice's registers
# The top's tree clocks each slice pin so that the mean arrival at the slice's registers meets the
# top's own mean, and the timing model carries no such figure. Clock gates and SRAMs are left out, as
# sign-off leaves them out of the mean.
if {$mode eq "func"} {
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk_core] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match *fakeram* $master]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
    if {$earliest eq "" || $early < $earliest} { set earliest $early }
    if {$latest eq "" || $late > $latest} { set latest $late }
  }
  if {$count == 0 || $sum / $count < 50 || $sum / $count > 1000} {
    error "abstract: $count registers clocked by clk_core, mean latency [expr {$count ? $sum / $count : 0}] ps"
  }
  set channel [open $view_dir/hre_slice_$corner.latency w]
  puts $channel [format "mean_ps %.1f earliest_ps %.1f latest_ps %.1f registers %d" \
    [expr {$sum / $count}] $earliest $latest $count]
  close $channel
  puts [format "abstract: %d registers %.1f ps after clk_core on average at %s, %.1f to %.1f" \
    $count [expr {$sum / $count}] $corner $earliest $latest]
}

# Find the scan inputs that the mode leaves without a path
# OpenSTA keeps the unconditional SI checks of a scan flop whose SE is held at 0, so the func model
# would carry scan_in arcs that no func path has. Each scan input qualifies only if every endpoint it
# reaches is an SI pin whose SE is a constant 0.
set no_arcs {}
if {$mode eq "func"} {
  foreach port [get_ports scan_in*] {
    foreach pin [get_fanout -flat -endpoints_only -from $port] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set enable [get_pins -quiet $cell/SE]
      if {[get_property $pin lib_pin_name] ne "SI" || $enable eq ""
          || [sta::pin_sim_logic_value $enable] ne "0"} {
        error "abstract: [get_full_name $port] reaches [get_full_name $pin] in func, which no scan enable holds"
      }
    }
    lappend no_arcs [get_full_name $port]
  }
  puts "abstract: [llength $no_arcs] scan inputs reach only SI pins held by scan_en = 0 in func"
}
set no_arcs_file $view_dir/$name.no_arcs
set channel [open $no_arcs_file w]
puts $channel [join $no_arcs \n]
close $channel

# Write the model, and take out the arcs that the mode has no path for
# write_timing_model ignores the derates, which the top applies to the model's arcs, and it writes one
# delay table an arc, near the late arrival, which the top also uses for early paths.
write_timing_model -library_name $name -cell_name hre_slice $view_dir/$name.model.lib
set drop [list $::env(PYTHON_EXE) $::env(FLOW_DIR)/slice_view_merge.py drop --model $view_dir/$name.model.lib \
  --no-arcs $no_arcs_file --out $view_dir/$name.lib]
puts [exec {*}$drop]
file delete $view_dir/$name.model.lib
puts "abstract: wrote $view_dir/$name.lib"
