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
# again; the Makefile runs this twice, each in a session of its own, the second
# on the first one's report. A round that finds no marker routes nothing and
# leaves no report, and the database stays as it was.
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

lassign [marker_nets $report] markers names
puts "markers $markers on [llength $names] signal nets"
if {$markers > 0} {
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
  eco_route $block $::env(DRC_NEXT) $::env(DRC_OUT)
  lassign [marker_nets $::env(DRC_NEXT)] markers names
  puts "markers left $markers"
  write_db $::env(DRC_OUT)
}
