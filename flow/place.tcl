source flow/kit.tcl
read_db $build/stitched.odb
read_sdc constraints/flow.sdc

source flow/rc.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}

# port buffers
# Every switching port meets a buffer of its own. The test inputs under case
# analysis are skipped here and buffered with the clock roots.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# electrical and setup repair, then legal rows
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 70
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# utilization
estimate_parasitics -placement
set report $build/reports/place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $report.area.txt w]
puts $handle [format "cells %d, cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $handle

# timing, both corners
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
puts [exec cat $report.area.txt $report.timing.txt]

write_db $build/placed.odb
write_def $build/placed.def

# congestion estimate
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
