# Flat constraints of one level and mode

read_db $::env(ODB)
set corners {SS TT FF}
define_corners {*}$corners
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212

# Read the cells, macros and slice models of every corner
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
  if {[dict exists $::env(SLICE_MODELS) $corner]} {
    read_liberty -corner $corner [dict get $::env(SLICE_MODELS) $corner]
  }
}
read_spef $::env(SPEF)
puts "sdc: read $::env(ODB) and $::env(SPEF) at $corners"

# Read the constraints as the routed flow does
# The built tree gives the port delays their reference register, so the flag is set before the SDC.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)

# write_sdc gives the derates of library cells in the order of its own tables, which differs between
# two sessions on the same inputs. Sort each run of such lines, so that equal inputs give an equal file.
set channel [open $::env(OUT)]
set lines [split [read $channel] "\n"]
close $channel
set sorted {}
set run {}
foreach line $lines {
  if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
    lappend run $line
    continue
  }
  lappend sorted {*}[lsort $run] $line
  set run {}
}
lappend sorted {*}[lsort $run]
set channel [open $::env(OUT) w]
puts -nonewline $channel [join $sorted "\n"]
close $channel
puts "sdc: wrote $::env(OUT) for mode $::env(MODE)"
