# Database of the ECO top
# The top's own layout is release 1.1's (T17). Its database is read again from T17's final DEF with the
# ECO slice's own abstract, so that the slice master that the top holds is the ECO slice's. Cells,
# places, nets, wires, fill and pins come from the DEF unchanged.
set corners {SS}
source $::env(FLOW_DIR)/platform.tcl
read_lef $::env(SLICE_LEF)
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
puts "eco: top [llength [$block getInsts]] cells, [llength [$block getNets]] nets, slice abstract $::env(SLICE_LEF)"
write_db $::env(OUT_DIR)/final.odb
