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

# repairs on the extracted parasitics
# Only threshold voltages are swapped. The RVT and LVT cells of one function
# share their pins and outline, so the routed wires stay as they are. Moves
# that size, buffer or split cells need the design routed again, and the
# global router, started on a routed database, wrote broken guides that
# stopped the detailed router. It is started and ended once all the same,
# because a swap reports to it and crashes while it is idle. The margin covers
# the difference between this extraction and the sign-off extraction.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -placement
read_spef -corner slow $build/eco_routed.spef
read_spef -corner fast $build/eco_routed.spef
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -repair_tns 100 -sequence "vt_swap" -skip_pin_swap

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "the repair added $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_[RLS]+$} $old {}] ne [regsub {_ASAP7_75t_[RLS]+$} $new {}]} {
    error "the repair resized $name from $old to $new"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "the repair removed cells"
}

# timing after the repair, on the same wires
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
foreach name {before timing} {
  puts [read [set handle [open $report.$name.txt]]]
  close $handle
}

# The routes stay, and the guides that the idle global router rewrote go.
foreach net [$block getNets] {
  $net clearGuides
}

write_db $build/eco.odb
