# Slice views

# Each corner's timing model is written in a session that loads that corner alone, because with several
# corners loaded every model gets the slow clock-to-output. The SDC is read without its driving cell,
# which write_timing_model would otherwise add to every arc.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/place.odb
set ::timing_model_view 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name hre_slice_$corner -cell_name hre_slice $out_dir/hre_slice_$corner.lib
puts "views: wrote $out_dir/hre_slice_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/hre_slice.lef
  puts "views: wrote $out_dir/hre_slice.lef"
}
