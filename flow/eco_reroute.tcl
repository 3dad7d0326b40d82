# An ECO route in a session of its own.
# Reads a database that an ECO route wrote after it stopped on a pin without
# access (flow/eco_route.tcl) and the note beside it, routes it again, and
# writes it back with the same reports. The Makefile runs this while the note
# is there.
source flow/kit.tcl
set db $::env(REROUTE_DB)
set handle [open $db.reroute]
set note [read $handle]
close $handle
read_db $db
source flow/layers.tcl
set_thread_count $::env(ROUTE_THREADS)
source flow/eco_route.tcl

set block [ord::get_db_block]
puts "routing $db again after a route that stopped on [join [dict get $note pins] {, }]"
eco_route $block [dict get $note drc] $db [dict get $note antenna] [expr {[dict get $note routes] + 1}]
write_db $db
