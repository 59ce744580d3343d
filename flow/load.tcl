set platform build/platform
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# corners
# a stage may set corners to {slow fast} before it sources this file, for
# setup and hold repair in one session. SIMPLE_RVT_FF ships in two releases,
# so every library is named by its own release.
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
# the macros have one view, which every corner reads again
suppress_message STA 1140
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT} {
    foreach library [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
        SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_$library
    }
  }
  foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
    read_liberty -corner $corner $liberty_dir/$macro.lib
  }
}

if {![info exists mode]} {
  set mode func
}
if {![info exists sdc]} {
  set sdc flow/sdc/amu_$mode.sdc
}
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}
