# Kit views and settings

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vts $::env(VT_LIST)
set primary [string map {VT ""} [lindex $vts 0]]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# Read layers, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Read the timing views of each corner
if {![info exists corners]} {
  set corners {SS}
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vts {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$release.lib*]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Keep the repair to cells that scan and routing can use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
