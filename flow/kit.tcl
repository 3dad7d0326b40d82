set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

source $platform/liberty_suppressions.tcl

source flow/liberty.tcl

# slow and fast corners
# The register file has a typical view only, which serves both corners.
define_corners slow fast
foreach vt $::env(VT_LIST) {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty -corner slow [timing_view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*]] 0]]
    read_liberty -corner fast [timing_view [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_*]] 0]]
  }
}
read_liberty -corner slow $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty -corner fast $platform/lib/NLDM/fakeregfile_128x64.lib
