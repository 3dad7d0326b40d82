source flow/kit.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/reports/eco

# threshold swaps from flow/eco.tcl
# Made on the routed database by odb alone, so that no router touches the
# wires. Each new master must have the old one's pins and outline.
set handle [open $build/eco_swaps.txt]
set swapped 0
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "$master_name has another outline than [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "$name cannot take $master_name"
  }
  incr swapped
}
close $handle
write_db $build/eco.odb

# timing on the wires of the routed database
# The database is written first, because the extraction rewrites the wires
# without the router's patches (21,268 M2 minimum-area markers in run f2).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_final.spef
read_spef -corner slow $build/eco_final.spef
read_spef -corner fast $build/eco_final.spef
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
set handle [open $report.timing.txt a]
puts $handle "cells swapped to a faster threshold $swapped"
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths.txt
puts [read [set handle [open $report.timing.txt]]]
close $handle
