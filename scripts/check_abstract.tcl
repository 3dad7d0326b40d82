set build $::env(BUILD)
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build/handoff/tru.lef"}]
read_db $build/final.odb
read_lef -library $abstract

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster tru]
set failed 0

proc judge {name ok detail} {
  global failed
  if {!$ok} {
    incr failed
  }
  puts [format "%-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}

proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

if {$master eq "NULL"} {
  error "$abstract holds no macro tru"
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
judge size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
  "[$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy] (database units)"

# pins as placed, on the die's edge
# Core ports lie on the west edge, link ports on the east edge, and APB and
# rate select on the south edge.
set problems {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend problems "$name has no pin"
    continue
  }
  set placed [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set written [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$placed ne $written} {
    lappend problems "$name differs from the database"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $written {
      dict set supply_layers [lindex $shape 0] 1
    }
    continue
  }
  set edges {}
  foreach shape $written {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { lappend edges west }
    if {$x1 == [$die xMax]} { lappend edges east }
    if {$y0 == [$die yMin]} { lappend edges south }
    if {$y1 == [$die yMax]} { lappend edges north }
  }
  set wanted [switch -glob -- $name {
    core_* { list west }
    link_* { list east }
    apb_* - rate_sel { list south }
    default { list west east south north }
  }]
  if {![llength $edges] || [lindex $edges 0] ni $wanted} {
    lappend problems "$name is not on its edge ($edges)"
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend problems "[$mterm getName] is no port"
  }
}
judge pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength [$master getMTerms]] pins as placed"}]

# supply pins on the top grid
judge supply [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [join [dict keys $supply_layers] {, }]"

# obstructions over the core on every signal layer
set covered {}
set uncovered {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set whole 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$core xMin] && [$box yMin] <= [$core yMin] &&
        [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
      set whole 1
    }
  }
  lappend [expr {$whole ? "covered" : "uncovered"}] $layer
}
judge obstructions [expr {![llength $uncovered]}] \
  [expr {[llength $uncovered] ? "the core is open on [join $uncovered {, }]" : "the core is covered on [join $covered {, }]"}]

if {$failed} {
  error "$failed checks of the abstract failed"
}
puts "abstract: clean"
