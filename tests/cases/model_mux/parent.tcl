set platform $::env(PLATFORM_DIR)
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set flat $::env(MODEL_OUT)
if {[info exists ::env(MODEL_LIB_MIN)]} {
  read_liberty -max $::env(MODEL_LIB)
  read_liberty -min $::env(MODEL_LIB_MIN)
} else {
  read_liberty $::env(MODEL_LIB)
}
read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*]] 0]
read_verilog tests/cases/model_mux/parent.v
link_design mux_parent

set reference [dict create]
set handle [open $flat.reference]
while {[gets $handle line] >= 0} {
  lassign $line clock early late common
  dict set reference $clock [list $early $late $common]
}
close $handle
read_sdc tests/cases/model_mux/parent.sdc
source scripts/port_groups.tcl
write_group_slacks $flat.parent

proc read_slacks {file} {
  set slacks [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line bus direction setup hold
    dict set slacks [list $bus $direction] [list $setup $hold]
  }
  close $handle
  return $slacks
}
set block [read_slacks $flat.slack]
set parent [read_slacks $flat.parent]
puts [format "%-10s %-6s %9s %9s %8s %9s %9s %8s" group dir setup model diff hold model diff]
foreach key [lsort [dict keys $block]] {
  set row $key
  foreach index {0 1} {
    set flat_slack [lindex [dict get $block $key] $index]
    set model_slack [expr {[dict exists $parent $key] ? [lindex [dict get $parent $key] $index] : "absent"}]
    if {[string is double -strict $flat_slack] && [string is double -strict $model_slack]} {
      lappend row $flat_slack $model_slack [format %+.2f [expr {$model_slack - $flat_slack}]]
    } else {
      lappend row $flat_slack $model_slack ?
    }
  }
  puts [format "%-10s %-6s %9s %9s %8s %9s %9s %8s" {*}$row]
}
