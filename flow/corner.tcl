set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set corners $::env(CORNERS)

source $platform/liberty_suppressions.tcl

source flow/liberty.tcl

# Liberty by corner
# With both corners loaded, the model writer gives the fast view the slow
# corner's clock-to-output, so each timing model, and each slack check, gets a
# session with its corner alone.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VT_LIST) {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_[string toupper $corner]_nldm_*]] 0]
      read_liberty {*}$scope [timing_view $lib]
    }
  }
  read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_128x64.lib
}
