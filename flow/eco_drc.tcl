source flow/kit.tcl
read_db $::env(DRC_DB)
source flow/layers.tcl
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set report $::env(DRC_REPORT)
source flow/eco_route.tcl

# markers left by the last ECO route
# A resized cell can leave markers on wires of nets that the round did not
# reroute, and the incremental route keeps them to its last iteration (215 in
# run f6). The wires of every signal net in a marker are destroyed and routed
# again, up to twice. A round that changes nothing routes nothing and leaves no
# report.
proc marker_nets {report} {
  if {![file exists $report]} {
    return {0 {}}
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  return [list [regexp -all {violation type} $text] $names]
}

for {set round 1} {$round <= 2} {incr round} {
  lassign [marker_nets $report] markers names
  puts "markers $markers on [llength $names] signal nets"
  if {$markers == 0} break
  global_route -start_incremental
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "marker on an unknown net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  puts "routing again after destroying the wires of $destroyed nets"
  set report $build/reports/eco_drc$round.drc.rpt
  eco_route $block $report
}
lassign [marker_nets $report] markers names
puts "markers left $markers"

write_db $::env(DRC_OUT)
