# Synthesis

yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

# Collect the slow corner's views
# The first threshold voltage named gives the flops, ties and buffers.
set vts $::env(VT_LIST)
set primary [string map {VT ""} [lindex $vts 0]]
set std_libs {}
foreach vt $vts {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend std_libs [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_$release.lib*]
  }
}
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}
set dff_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib

# Read cells and macros as black boxes
foreach lib [concat $std_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Elaborate and flatten
# -nofsm keeps every state register as the RTL encodes it, so that each flop of the netlist has a
# partner in the RTL for the functional comparison.
synth -top $design -flatten -nofsm -run :fine
synth -top $design -flatten -nofsm -run fine: -noabc
chformal -remove
delete t:\$print

# Name each flop after the register bit it holds
splitnets
yosys rename -wire
opt -purge

# Keep DFFHQx4 out: it has no scan twin, while every DFFHQN has one.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Map latches and flops
techmap -map $platform/yoSys/cells_latch_$primary.v
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $constraints "set_load 3.898"
close $constraints
set abc_libs {}
foreach lib $std_libs {
  lappend abc_libs -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$abc_libs {*}$dont_use_args -constr $out_dir/abc.constr -D $::env(CLOCK_PERIOD)

# Clean up the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped

# Report the cells
set stat_libs {}
foreach lib [concat $std_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
set cells 0
set plain 0
set flops 0
set slvt 0
set stat [open $out_dir/synth_stat.txt]
foreach line [split [read $stat] "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+)$} $line -> count cell]} {
    continue
  }
  if {![regexp {_ASAP7_75t_|^fakeram} $cell]} {
    continue
  }
  incr cells $count
  if {![regexp {^(BUF|TIEHI|TIELO)} $cell]} {
    incr plain $count
  }
  if {[regexp {^DFF} $cell]} {
    incr flops $count
  }
  if {[regexp {_SL$} $cell]} {
    incr slvt $count
  }
}
close $stat
set report [open $out_dir/synth_cells.txt w]
puts $report "cells $cells"
puts $report "cells_without_buffers_and_ties $plain"
puts $report "flops $flops"
puts $report "slvt_cells $slvt"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
close $report
puts "synth: $design has $cells cells, $plain without buffers and ties, $flops flops, $slvt SLVT"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

# Drop the parameter values that read_slang records on black-box instances, because OpenROAD's netlist
# reader refuses them. They are the defaults, since the top never overrides a slice parameter.
if {[llength $::env(BLACKBOXES)]} {
  set netlist [open $out_dir/synth.v]
  set text [read $netlist]
  close $netlist
  foreach module $::env(BLACKBOXES) {
    regsub -all "\n  $module #\\(\n\[^\n\]*\n  \\)" $text "\n  $module" text
  }
  set netlist [open $out_dir/synth.v w]
  puts -nonewline $netlist $text
  close $netlist
}
