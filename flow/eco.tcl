source flow/kit.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_DB)

source flow/rc.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set report $build/reports/[file rootname [file tail $::env(ECO_OUT)]]
file delete -force $report.drc.rpt

# timing on the routed wires
# The repair estimates the nets that it changes from placement, and reads the
# rest from the extraction. An estimate from global routes stops the repair
# (RSZ-0074) on the nets that repair_design has split. On run f3's route the
# placement estimate left the first round 32 ps short of what it reported, so
# the setup margin is 20 ps and a second round follows on a new extraction.
# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read: the parasitics come first, as
# in the sign-off, and are read again after the port loads. Read the other way
# round, the rounds chose a register about 20 ps earlier at FF (run f8).
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc [dict get {full constraints/flow.sdc shift constraints/shift.sdc} $mode]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_worst_slack -max -digits 1 > $report.before.txt
report_tns -digits 1 >> $report.before.txt
report_worst_slack -min -digits 1 >> $report.before.txt
report_tns -min -digits 1 >> $report.before.txt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.before_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.before_hold_paths.txt

# cells as routed
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the extracted parasitics
# The shift mode is repaired for hold alone, since its paths have most of the
# 10 ns period to spare. Buffers are not removed, so that every cell of the
# routed database keeps its wires unless a repair touches it.
if {$mode eq "full"} {
  unset_case_analysis [get_ports {test_mode tclk}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode tclk}]
  # In a round after the first, the global router's trees of some nets that
  # the first round split are broken, and buffering on them stops the repair
  # (RSZ-0074 in run f4). Such a round sizes cells and swaps thresholds only.
  set moves {}
  if {[info exists ::env(ECO_SETUP_MOVES)]} {
    set moves [list -sequence $::env(ECO_SETUP_MOVES)]
  }
  repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_buffer_removal {*}$moves
}
if {$mode eq "shift"} {
  source flow/domains.tcl
  shift_hold_scope
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -skip_pin_swap -skip_buffer_removal

# new and changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $placed $name] master location
  set new_master [[$inst getMaster] getName]
  if {$new_master eq $master} continue

  # A swap to another threshold keeps the pins and outline, and so the wires.
  set same_footprint [expr {[regsub {_ASAP7_75t_[RLS]+$} $master {}] eq [regsub {_ASAP7_75t_[RLS]+$} $new_master {}]}]
  if {!$same_footprint} {
    lappend changed $inst
  }
}
if {[dict size $placed] > [llength [$block getInsts]]} {
  error "the repair removed cells"
}

# legal rows for the changed cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] >= 0 || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new or changed cell is routed again.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

set handle [open $report.changes.txt w]
puts $handle "cells added or resized [llength $changed], nets routed again [dict size $rerouted]"
foreach inst $changed {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
puts [exec cat $report.changes.txt | head -n 1]

if {[llength $changed] > 0} {
  source flow/eco_route.tcl
  eco_route $block $report.drc.rpt $::env(ECO_OUT) $report.antenna.rpt
}

write_db $::env(ECO_OUT)
