# Slice placement

source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
read_db $out_dir/floorplan.odb

# Read the constraints
# Leave scan_en and test_mode free, so that the shift paths are timed and repaired with the functional ones.
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
# Time nothing from them for setup here, because they are constants in func and shift runs at 10 ns.
set_false_path -setup -from [get_ports {scan_en test_mode}]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_dont_use $dont_use

# Place globally
global_placement -timing_driven -routability_driven -density 0.60
puts "place: global placement done"

# Give every constant input a tie cell of its own next to it
# Synthesis leaves one tie cell for the whole netlist, whose net would cross the slice.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Stitch the scan chains
set scan_first_chain 0
set scan_chain_count 32
set scan_max_length 250
source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer the ports
buffer_ports

# Build the scan enable tree
# In shift the enable must reach every SE and TE pin within the slice's 2.0 ns of the period.
source $::env(FLOW_DIR)/enable_tree.tcl
build_enable_tree [enable_root scan_en] [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] \
  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] 24 12 enable
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair at the slow corner
repair_design
puts "place: design repaired"
report_worst_slack -max -digits 1
repair_timing -setup
puts "place: timing repaired"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the repair buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Report as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
source $::env(FLOW_DIR)/report.tcl
write_db $out_dir/place.odb
puts "place: wrote $out_dir/place.odb"
