# Hold cells of one stage database

read_db $::env(ODB)
set report [open $::env(REPORT).part w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    puts $report "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "hold-cells: $::env(STAGE): $count instances named hold* in $::env(ODB)"
