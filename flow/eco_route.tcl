# Detailed routing of an ECO on a routed database.
# The router can stop on a pin without access (DRT-1231) on a net that the
# repair did not touch. In runs f10 and f11 every ECO route's first attempt
# stopped on the same flop's scan input, in the top row, where the ECO had
# changed no cell. Routing again in the same session, after the wires of that
# pin's nets were destroyed, ended without the error but kept hundreds to
# thousands of markers through all 40 iterations (run f11: 3,029 in the first
# full round, 466 in the last, 1,714 in the marker round), while the next route
# in a new session cleared them (3,029 to 3). So the wires of the stopped pin's
# nets are destroyed, the database is written with a note beside it, and the
# session ends; the Makefile routes that database again in a new session
# (flow/eco_reroute.tcl), up to four times. The error names no net, so the
# route's output is caught to find the pins in it. Each route gets 40
# iterations, as the main route, since 20 left an M3 short beside a supply via
# stack in run f4.

proc eco_route_once {drc} {
  with_output_to_variable output [list detailed_route -output_drc $drc -droute_end_iter 40 -verbose 1]
  puts $output
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  if {[llength $pins] == 0 && [regexp {\[ERROR [A-Z]+-[0-9]+\][^\n]*} $output error]} {
    error $error
  }
  return $pins
}

# Destroys the wires of every signal net on the instances of the pins, and
# returns the names of the nets that had wires.
proc eco_route_clear {block pins} {
  set nets {}
  foreach pin $pins {
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "no instance for the pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Routes the block. After a route that ended, the antenna report is written
# (if one is named) and the procedure returns. After a route that stopped on a
# pin without access, the database is written to $out with the note
# $out.reroute, which names the reports and the routes so far, and the session
# ends. If the stopped pins' nets have no wires left to destroy, a new session
# would start where this one is, so the route is run again in this session, as
# before, and the log says so.
proc eco_route {block drc out {antenna ""} {routes 1}} {
  file delete -force $out.reroute
  set pins [eco_route_once $drc]
  while {[llength $pins] > 0} {
    if {$routes >= 5} {
      error "detailed_route stopped on a pin without access in $routes routes"
    }
    set nets [eco_route_clear $block $pins]
    if {[llength $nets] == 0} {
      puts "eco_route: the nets of [join $pins {, }] have no wires; routing again in this session"
      set pins [eco_route_once $drc]
      incr routes
      continue
    }
    puts "eco_route: destroyed the wires of [join $nets {, }]; writing $out for a route in a new session"
    write_db $out
    set handle [open $out.reroute w]
    puts $handle [list drc $drc antenna $antenna routes $routes pins $pins]
    close $handle
    exit 0
  }
  if {$antenna ne ""} {
    check_antennas -report_file $antenna
  }
}
