# Route lengths of the slice ports on the top

read_db $::env(ODB)

# List the top net on every slice pin
set port_of {}
set nets {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pins [get_pins -quiet $slice/*]
  if {![llength $pins]} {
    error "route-lengths: no instance $slice in $::env(ODB)"
  }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    # Leave the supply pins out
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} continue
    set key [string map {\\ ""} [get_full_name $net]]
    dict lappend port_of $key "$slice [string range [get_full_name $pin] [string length $slice/] end]"
    lappend nets $net
  }
}

# Measure their detailed routes
set table $::env(OUT).csv
report_wire_length -net $nets -detailed_route -file $table
set lengths {}
set input [open $table]
foreach line [split [read $input] \n] {
  if {[regexp {^drt: (\S+) ([0-9.]+) } $line -> name length]} {
    dict set lengths [string map {\\ ""} $name] $length
  }
}
close $input
file delete $table

# Write one line a slice pin
set channel [open $::env(OUT) w]
puts $channel "# slice port length_um: detailed route of the top net on each slice pin, from $::env(ODB)"
set count 0
dict for {name entries} $port_of {
  if {![dict exists $lengths $name]} {
    error "route-lengths: no detailed route length for net $name"
  }
  foreach entry $entries {
    puts $channel "$entry [dict get $lengths $name]"
    incr count
  }
}
close $channel
puts "route-lengths: $count slice pins on [dict size $port_of] nets written to $::env(OUT)"
