# Worst setup and hold paths of the placed database at both corners
# Run as: ODB=placed.odb SDC=constraints/func.sdc openroad -exit -no_init scripts/placed_timing.tcl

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

read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
