# Router rule check of the start slice

set corners {SS}
source $::env(FLOW_DIR)/platform.tcl
set out_dir $::env(OUT_DIR)
file mkdir $out_dir/reports
read_db $::env(START_ODB)
drt::check_drc -output_file $out_dir/reports/start_drc.rpt
set file [open $out_dir/reports/start_drc.rpt]
puts "eco: router's check of the start layout finds [regexp -all {violation type} [read $file]] markers"
close $file
