# Detailed routing of an ECO on a routed database.
# The router can stop on a pin without access (DRT-1231) on a net that the
# repair did not touch. That net's wires are destroyed and the route is run
# again, until it ends without that error or five routes have stopped on it
# (run f11's first round stopped twice, on two different pins). Each route gets
# 40 iterations, as the main route, since 20 left an M3 short beside a supply
# via stack in run f4. The error names no net, so the route's output is caught
# to find the pins in it.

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

proc eco_route {block drc} {
  set pins [eco_route_once $drc]
  set routes 1
  while {[llength $pins] > 0} {
    if {$routes >= 5} {
      error "detailed_route stopped on a pin without access in $routes routes"
    }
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
    puts "routing again after destroying the wires of [join $nets {, }]"
    set pins [eco_route_once $drc]
    incr routes
  }
}
