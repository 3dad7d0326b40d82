source flow/kit.tcl
read_db $build/groute.odb

set block [ord::get_db_block]
set report $build/reports/droute

# M1 carries only the cells' own pins and rails, and signals start on M2.
# Run f3 came down to 2 markers by its 19th iteration, at under a minute each,
# and kept them to its last, the 20th. The router now stops after 40.
source flow/layers.tcl
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report.drc.rpt \
  -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1

# antennas
# Each repair is followed by an incremental detailed route of the nets it touched.
check_antennas -report_file $report.antenna_first.rpt
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report.drc.rpt \
    -droute_end_iter 40 -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $report.antenna.rpt

write_db $build/droute.odb
