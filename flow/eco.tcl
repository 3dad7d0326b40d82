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
# that size, buffer or split cells need the design routed again. The repair
# runs in this session, which needs the global router started (a swap crashes
# it while idle), and the router then drops the wires of nets whose guides it
# cannot read. So this session only writes the list of swaps, and
# flow/eco_apply.tcl makes them on the routed database. The margin covers the
# difference between this extraction and the sign-off extraction.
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

set handle [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set new [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $new} {
    puts $handle "[$inst getName] $new"
  }
}
close $handle
report_worst_slack -max -digits 1 > $report.repaired.txt
report_worst_slack -min -digits 1 >> $report.repaired.txt
puts "swaps $swapped"
