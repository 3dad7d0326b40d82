# last marker stage
# A marker between a supply net and a signal wire can outlive every reroute of
# the signal net: in run f14 two M3 spacing markers on the scan enable net
# net6134 stayed through both marker rounds. The net's M3 wire ran on the
# track at x 39.105 um, whose ends came 14 nm from the M3 pads of a VSS via
# stack from the M2 rails to an M7 strap, and each reroute took the same
# track to the same pin. Here each such marker gets a routing obstruction on
# its layer, 0.25 um around it, the wires of its signal nets are destroyed and
# routed again, and the obstructions are then taken out. Markers between
# signal nets are routed again without an obstruction, as in the marker rounds.
#
# MARKER_STEP=route reads MARKER_DB and the report of the last route that the
# ECO ran, the first of MARKER_REPORTS that exists, and writes MARKER_OUT. A
# route that stops on a pin without access ends the session with a note
# (flow/eco_route.tcl), and the Makefile routes the database again in a new
# session, with the obstructions in it. MARKER_STEP=clear then reads
# MARKER_OUT, removes every obstruction that the route step made, and writes
# it back. The route's own report is MARKER_NEXT.
source flow/kit.tcl
set step $::env(MARKER_STEP)
set out $::env(MARKER_OUT)
set note $out.obstructions

if {$step eq "clear"} {
  read_db $out
  set block [ord::get_db_block]
  set removed 0
  if {[file exists $note]} {
    set handle [open $note]
    set boxes [read $handle]
    close $handle
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$key in $boxes} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    if {$removed != [llength $boxes]} {
      error "removed $removed of the [llength $boxes] obstructions in $note"
    }
  }
  puts "removed $removed obstructions"
  write_db $out
  file delete -force $note
  exit 0
}
if {$step ne "route"} {
  error "MARKER_STEP is $step, not route or clear"
}

read_db $::env(MARKER_DB)
source flow/layers.tcl
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
file delete -force $note $::env(MARKER_NEXT)

set report ""
foreach candidate $::env(MARKER_REPORTS) {
  if {[file exists $candidate]} {
    set report $candidate
    break
  }
}
if {$report eq ""} {
  error "none of the ECO's route reports exists: $::env(MARKER_REPORTS)"
}
set handle [open $report]
set text [read $handle]
close $handle

# markers
set entries [regexp -all -inline {violation type: [^\n]*\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
set markers [regexp -all {violation type} $text]
if {[llength $entries] != 7 * $markers} {
  error "$report: [expr {[llength $entries] / 7}] of $markers markers parsed"
}
puts "$markers markers in $report"
set names {}
set boxes {}
set margin [expr {round(0.25 * $dbu)}]
foreach {match sources x1 y1 x2 y2 layer} $entries {
  set supply 0
  set signals {}
  foreach {pair name} [regexp -all -inline {net:(\S+)} $sources] {
    if {$name in {VDD VSS}} {
      set supply 1
    } elseif {$name ni $signals} {
      lappend signals $name
    }
  }
  foreach name $signals {
    if {$name ni $names} {
      lappend names $name
    }
  }
  if {!$supply || [llength $signals] == 0} continue
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "marker on an unknown layer $layer"
  }
  set box [list $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
    [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
  odb::dbObstruction_create $block $tech_layer {*}[lrange $box 1 end]
  lappend boxes $box
  puts "obstruction $box for [join $signals {, }]"
}
set handle [open $note w]
puts $handle $boxes
close $handle

if {[llength $names] == 0} {
  puts "no signal net in a marker; the database is written unchanged"
  write_db $out
  exit 0
}
global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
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
source flow/eco_route.tcl
eco_route $block $::env(MARKER_NEXT) $out
write_db $out
