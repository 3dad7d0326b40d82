source flow/kit.tcl
read_db $build/droute.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

source $platform/setRC.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set report $build/reports/eco

# parasitics of the routed wires
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}
extract $build/eco_routed.spef
read_spef -corner slow $build/eco_routed.spef
read_spef -corner fast $build/eco_routed.spef
report_worst_slack -max -digits 1 > $report.before.txt
report_tns -digits 1 >> $report.before.txt
report_worst_slack -min -digits 1 >> $report.before.txt
report_tns -min -digits 1 >> $report.before.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.before_paths.txt

# every net's pins and places before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# repairs on the extracted parasitics
# The global router is started on the routed database first, because the
# repairs report each change to it. Setup is repaired by cell sizes and
# thresholds alone: moves that buffer or split a net build it from global
# routes that the routed database lacks (RSZ-0074), and pin swaps crashed on
# routed nets. Hold buffers go in at the load pins. The margins cover the
# difference between this extraction, with estimates on the new wires, and the
# sign-off extraction.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -placement
read_spef -corner slow $build/eco_routed.spef
read_spef -corner fast $build/eco_routed.spef
set start [llength [$block getInsts]]
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75 \
  -sequence "vt_swap,sizeup"
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_utilization 75 -max_buffer_percent 5
set hold_buffers [expr {[llength [$block getInsts]] - $cells}]

# Only new and resized cells are legalized. Every other cell is locked where it
# was routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq [list PLACED [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Each net whose pins, cells or places changed loses its wires and is routed
# again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
detailed_route -output_drc $report.drc.rpt -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1

# antennas on the new wires
for {set round 0} {$round < 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 20 -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $report.antenna.rpt

# timing after the repair
extract $build/eco_final.spef
read_spef -corner slow $build/eco_final.spef
read_spef -corner fast $build/eco_final.spef
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
set handle [open $report.timing.txt a]
puts $handle "hold buffers $hold_buffers"
puts $handle "setup repair cells [expr {$cells - $start}]"
puts $handle "nets routed again $rerouted"
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths.txt
foreach name {before timing} {
  puts [read [set handle [open $report.$name.txt]]]
  close $handle
}

write_db $build/eco.odb
