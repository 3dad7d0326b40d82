source flow/kit.tcl
read_db $build/cts_full.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

source flow/rc.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set block [ord::get_db_block]
set report $build/reports/cts_shift

# shift mode
# Every register runs on tclk here, through the cclk and lclk trees, whose roots
# stand at opposite edges. Paths that cross between the two trees in function
# are timed on one clock, and the D pins' hold check stands while scan_en
# selects the scan input, so they need hold buffers of their own. The margin
# covers the extraction, which read hold 11 ps worse than global route. The
# report before the repair covers every path.
estimate_parasitics -placement
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set handle [open $report.check_setup.txt w]
puts $handle $setup
close $handle
report_worst_slack -max -digits 1 > $report.before_repair.txt
report_worst_slack -min -digits 1 >> $report.before_repair.txt
report_tns -min -digits 1 >> $report.before_repair.txt

source flow/domains.tcl
shift_hold_scope
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 20 -max_utilization 70 -max_buffer_percent 30
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
set handle [open $report.timing.txt a]
puts $handle "hold buffers $hold_buffers"
close $handle
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths.txt
foreach name {before_repair timing} {
  puts [read [set handle [open $report.$name.txt]]]
  close $handle
}

write_db $build/cts.odb
