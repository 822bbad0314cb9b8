# Netlist and estimated parasitics of a placed level

# Read the slow corner's cells and macros, then the database
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$release.lib*]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Write the netlist
write_verilog $::env(NETLIST)
puts "flat-timing: wrote $::env(NETLIST)"

# Write the wire estimates of the placement as parasitics
# A placed level has no extraction, so its wires are estimated from their placement and written in
# the same format as the extracted parasitics that the final run reads.
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "flat-timing: wrote $::env(SPEF) (placement estimate)"
