source flow/kit.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source flow/rc.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set block [ord::get_db_block]
set report $build/reports/groute

global_route -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report.before_repair.txt
report_tns -digits 1 >> $report.before_repair.txt
report_worst_slack -min -digits 1 >> $report.before_repair.txt

# repair with routed wire lengths
# Each repair is made on the estimate of the whole route, and the new and
# moved cells are then legalized and routed incrementally. Repairs made while
# the incremental router is open can overflow its edge counts (GRT-0229).
# Case analysis is lifted from the test inputs, as at the clock tree stage.
unset_case_analysis [get_ports {test_mode tclk}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode tclk}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_design.rpt

estimate_parasitics -global_routing
# Run f3's extraction read setup 65 ps worse than this estimate, so the repair
# leaves a margin for the ECO to spend. The first pass starts from about
# -510 ps (the shift-mode hold buffers that the clock-tree stage puts on the
# tap_hdr inputs) and stopped at +5.9 ps in runs f8 to f10 with 55 endpoints
# under its margin; a second pass from that near-met state reached +15.2 ps
# after hold repair and legalization on run f9's clock-tree database (10
# resizes, 17 buffers), against the goal of +10 ps at this stage.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
set handle [open $report.timing.txt a]
puts $handle "hold buffers $hold_buffers"
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
foreach name {before_repair timing} {
  puts [read [set handle [open $report.$name.txt]]]
  close $handle
}

write_db $build/groute.odb
