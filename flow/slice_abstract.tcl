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
} else {
  # Time the routed slice with its own parasitics
  # The SDC is read without its driving cell, which write_timing_model would add to every arc.
  read_spef $view_dir/hre_slice.spef
  set ::timing_model_view 1
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name hre_slice_$::env(CORNER) -cell_name hre_slice \
    $view_dir/hre_slice_$::env(CORNER).lib
  puts "abstract: wrote $view_dir/hre_slice_$::env(CORNER).lib"
}
