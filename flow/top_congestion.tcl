# Top congestion map

source $::env(FLOW_DIR)/platform.tcl
read_lef $::env(SLICE_LEF)
read_db $::env(ODB)

# Route globally as the global route stage ends
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.11
global_route -congestion_iterations 20 -allow_congestion

# Write the tiles of the routing congestion heat map
gui::dump_heatmap Routing $::env(HEATMAP)
puts "congestion: wrote $::env(HEATMAP)"
exit
