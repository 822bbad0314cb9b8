# Netlist of a placed level

read_db $::env(ODB)
write_verilog $::env(NETLIST)
puts "slvt: wrote $::env(NETLIST)"
