# ASAP7 Liberty of every Vt and the three macros, at the slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {}
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macros $platform/$macro.lib
}
define_corners slow fast
foreach vt {LVT RVT SLVT} {
  foreach {corner tag} {slow SS fast FF} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $platform/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib*]
    }
  }
}
foreach corner {slow fast} {
  foreach library $macros {
    read_liberty -corner $corner $library
  }
}

