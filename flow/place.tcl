source flow/kit.tcl
read_db $build/global.odb
read_sdc constraints/flow.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
set report $build/reports/place
report_design_area > $report.area.txt
report_worst_slack -max -corner slow -digits 1 > $report.timing.txt
report_tns -corner slow -digits 1 >> $report.timing.txt
report_worst_slack -min -corner fast -digits 1 >> $report.timing.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
puts [exec cat $report.area.txt $report.timing.txt]

write_db $build/placed.odb
write_def $build/placed.def

# congestion estimate
global_route -allow_congestion -congestion_report_file $report.congestion.rpt -verbose
