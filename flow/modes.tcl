source flow/kit.tcl
set mode $::env(MODE)
read_db $build/eco.odb
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

# The port budgets' reference register is chosen on the parasitics, as in the
# sign-off, and the parasitics are read again after the port loads.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef

set report $build/reports/modes_$mode

# clocks and constraints
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set handle [open $report.check_setup.txt w]
puts $handle $setup
close $handle

# slack and limits on the extracted wires
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report.paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt

set handle [open $report.timing.txt a]
puts $handle "check_setup lines [llength [lsearch -all -inline -not [split [string trim $setup] \n] {}]]"
puts $handle "electrical violators [llength [lsearch -all [split [read [set electrical [open $report.electrical.txt]]] \n] *VIOLATED*]]"
close $electrical
close $handle
puts "mode $mode"
puts [read [set handle [open $report.timing.txt]]]
close $handle
