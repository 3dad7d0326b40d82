set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)

source $platform/liberty_suppressions.tcl

# The clock arcs of the kit's clock gates hold a condition on the enable, under
# which OpenSTA passes no rising edge through a gate whose enable is held at 1
# by case analysis, as the lclk test gate's is in shift mode. Its registers
# would go untimed there, so the flow reads a copy without that condition.
proc timing_view {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set copy $::build/lib/timing/[file tail $path]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
  if {$count == 0} {
    error "no clock gate condition found in $path"
  }
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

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
