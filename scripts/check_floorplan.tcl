set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tru/placed.odb"}]
read_db $database
source flow/scan_chains.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0
set open 0

# A miss listed in signoff/pending as floorplan_NAME is reported as open, and a
# listed item that passes fails, so that its row is removed.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(floorplan_\w+)\s} "$line " -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc judge {name ok detail} {
  global passed failed open pending
  set listed [expr {"floorplan_$name" in $pending}]
  if {$ok && !$listed} {
    set verdict ok
    incr passed
  } elseif {!$ok && $listed} {
    set verdict open
    incr open
  } else {
    set verdict FAIL
    incr failed
    if {$ok} { set detail "$detail, but listed as pending" }
  }
  puts [format "%-4s %-22s %s" $verdict $name $detail]
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline
# Placement comes before the clock trees and hold buffers, which the floorplan
# sized at a tenth of the cell area, so the placed figure may sit up to 4 points
# below the target and 2 above it.
# Well taps, fill and decaps hold no logic and stay out of the figure. They are
# known by their LEF class (CORE WELLTAP, CORE SPACER, ENDCAP), under which
# ASAP7 files its TAPCELL, FILLER and DECAP cells.
set cell_area 0.0
set physical_only 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    incr physical_only
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
judge utilization [expr {$utilization >= 49 && $utilization <= 55}] \
  [format "%.1f%% of the core (53, -4/+2), %d taps and fill left out" $utilization $physical_only]
set aspect [expr {$die_height / $die_width}]
judge aspect [expr {abs($aspect - 1.5) <= 0.01}] [format "%.3f (1.5 +/- 0.01), die %.3f x %.3f um" $aspect $die_width $die_height]

# macros
set line {}
set way {}
foreach inst $macros {
  if {[regexp {^u_hold_buffer\.u_line_sram_(\d)\.u_macro$} [$inst getName] -> k]} {
    dict set line $k $inst
  } elseif {[regexp {^u_tracker\.u_way_sram_(\d)\.u_macro$} [$inst getName] -> k]} {
    dict set way $k $inst
  }
}
judge macro_count [expr {[dict size $line] == 8 && [dict size $way] == 2 && [llength $macros] == 10}] \
  "[dict size $line] line, [dict size $way] way, [llength $macros] in all"

set halo [expr {round(2.0 * $dbu)}]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend problems "[$inst getName] not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + 2 * $halo && [$near xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$near yMax] + 2 * $halo && [$near yMin] < [$box yMax] + 2 * $halo} {
      lappend problems "[$inst getName] within two halos of [$other getName]"
    }
  }
}
judge macro_placement [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "fixed, in the core, halos apart"}]

# Rows stop 2 um short of every macro. Cells are held to the halo too once they
# stand on rows, which global placement does not yet ensure.
set row_origins {}
set rows_in_halo 0
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr rows_in_halo
    }
  }
}
set intruders 0
set off_rows 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {![dict exists $row_origins [$box yMin]]} {
    incr off_rows
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
if {$off_rows} {
  set intruders 0
}
judge macro_halo [expr {$rows_in_halo == 0 && $intruders == 0}] \
  "$rows_in_halo rows and $intruders cells within 2 um of a macro[expr {$off_rows ? ", cells not yet on rows" : ""}]"

# Line macros stand in two columns of four east of the middle, the west column
# mirrored (MY) and the east column in R0, so that both face the channel.
set columns {}
dict for {k inst} $line {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set sides [lsort -integer [dict keys $columns]]
set west_x [$die xMax]
set ok [expr {[llength $sides] == 2}]
if {$ok} {
  lassign $sides west_x east_x
  set west [dict get $columns $west_x]
  set east [dict get $columns $east_x]
  set channel [microns [expr {$east_x - [[[lindex $west 0] getBBox] xMax]}]]
  set spine [microns [expr {([[[lindex $west 0] getBBox] xMax] + $east_x) / 2}]]
  set ok [expr {[llength $west] == 4 && [llength $east] == 4 && $channel >= 20 && $channel <= 30 && $spine > $die_width / 2}]
  foreach inst $west {
    if {[$inst getOrient] ne "MY"} { set ok 0 }
  }
  foreach inst $east {
    if {[$inst getOrient] ne "R0"} { set ok 0 }
  }
  set detail [format "west %s, east %s, channel %.1f um, spine at %.1f um" \
    [lsort -unique [lmap inst $west { $inst getOrient }]] [lsort -unique [lmap inst $east { $inst getOrient }]] $channel $spine]
} else {
  set detail "[llength $sides] columns"
}
judge line_columns $ok $detail

set ok [expr {[dict size $way] == 2}]
if {$ok} {
  set first [dict get $way 0]
  set second [dict get $way 1]
  set ok [expr {[$first getOrient] eq "MY" && [$second getOrient] eq "R0" &&
    [[$first getBBox] xMax] < [[$second getBBox] xMin] &&
    [$core yMax] - [[$first getBBox] yMax] <= 2 * $halo && [$core yMax] - [[$second getBBox] yMax] <= 2 * $halo &&
    [[$second getBBox] xMax] < $west_x}]
  set detail "way 0 [$first getOrient], way 1 [$second getOrient], at the north edge of the west region"
} else {
  set detail "[dict size $way] way macros"
}
judge way_pair $ok $detail

# pins by interface
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$box xMin] == [$die xMin]} { set side west } \
  elseif {[$box xMax] == [$die xMax]} { set side east } \
  elseif {[$box yMin] == [$die yMin]} { set side south } \
  elseif {[$box yMax] == [$die yMax]} { set side north } \
  else { set side inside }
  return [list $side [$layer getName]]
}

set expected {
  {core_* cclk rst_core_n} west {M4 M6}
  {link_* tap_* lclk_f lclk_d rst_link_n} east {M4 M6}
  {apb_* pclk rst_apb_n rate_sel tclk test_mode scan_*} south {M5 M7}
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set want ""
  foreach {patterns side layers} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set want [list $side $layers] }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign [edge_of $bterm] side layer
  if {$want eq "" || $side ne [lindex $want 0] || $layer ni [lindex $want 1]} {
    lappend wrong "$name on $side $layer"
  }
}
judge pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] wrong, first [lindex $wrong 0]" : "$count pins"}]

# Dword k's 32 bits and its markers lie together, above dword k-1.
proc pin_y {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set order_ok 1
foreach prefix {core_tlp link_tx} {
  set previous -1
  for {set d 0} {$d < 16} {incr d} {
    set ys [list [pin_y "${prefix}_sop\[$d\]"] [pin_y "${prefix}_eop\[$d\]"]]
    for {set b 0} {$b < 32} {incr b} {
      lappend ys [pin_y "${prefix}_data\[[expr {32 * $d + $b}]\]"]
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    if {$low <= $previous} { set order_ok 0 }
    set previous $high
  }
}
judge dword_order $order_ok "core_tlp and link_tx dwords in order with their markers"

# A cell with one signal input and one signal output passes the chain on. Such
# are the port buffers, the repair and hold buffers and any inverter.
proc repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set repeaters($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return $repeaters($name)
}

# a net and the nets that repeaters drive from it
proc through_repeaters {net} {
  set found {}
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open current]
    lappend found $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater [$inst getMaster]]} continue
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend open [$output getNet] }
    }
  }
  return $found
}

# scan chains
# Traced from each scan_in through SI and QN to its scan_out once stitched,
# otherwise the plan is held to the targets.
set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
  }
}
if {$stitched == 0} {
  set counts [dict create core 0 link 0 apb 0]
  foreach inst $scan_flops {
    dict incr counts [scan_domain $inst]
  }
  set plan [plan_chains $counts]
  set longest [tcl::mathfunc::max {*}[lmap chain $plan { chain_length $chain }]]
  set total [llength $plan]
  judge scan_chains [expr {$total <= 16 && $longest <= 1000}] "planned $total chains, longest $longest, not stitched yet"
} else {
  # only a plan that needs more than 16 ports for chains of one family each
  # shares its last chain among families
  set counts [dict create core 0 link 0 apb 0]
  foreach inst $scan_flops {
    dict incr counts [scan_domain $inst]
  }
  set shared_allowed [llength [lsearch -all -inline -not -exact [lmap chain [plan_chains $counts] { llength $chain }] 1]]
  set shared 0
  set problems {}
  set seen 0
  set longest 0
  set chains 0
  for {set port 0} {$port < 16} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    set domains {}
    set last ""
    while 1 {
      set reached {}
      foreach branch [through_repeaters $net] {
        foreach iterm [$branch getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} { lappend reached [$iterm getInst] }
        }
      }
      if {[llength $reached] > 1} {
        lappend problems "chain $port forks to [join [lmap inst $reached { $inst getName }] { and }]"
        break
      }
      if {![llength $reached]} break
      set next [lindex $reached 0]
      incr length
      dict set domains [scan_domain $next] 1
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$length > 20000} { lappend problems "chain $port loops"; break }
    }
    if {$length == 0} continue
    incr chains
    incr seen $length
    set longest [expr {max($longest, $length)}]
    if {[dict size $domains] != 1 && [incr shared] > $shared_allowed} {
      lappend problems "chain $port spans [dict keys $domains]"
    }
    if {[first_stage $last]} { lappend problems "chain $port ends on [$last getName]" }
    if {[[$block findBTerm "scan_out\[$port\]"] getNet] ni [through_repeaters $net]} {
      lappend problems "chain $port does not reach scan_out\[$port\]"
    }
  }
  if {$seen != [llength $scan_flops]} { lappend problems "$seen of [llength $scan_flops] flops on chains" }
  if {$longest > 1000} { lappend problems "longest chain $longest" }

  # The end rule above knows the first stages by name, so it fails when none is
  # found rather than pass on a renamed synchronizer.
  set first_stages 0
  foreach inst $scan_flops {
    if {[first_stage $inst]} { incr first_stages }
  }
  if {$first_stages == 0} { lappend problems "no synchronizer first stage found by name" }

  judge scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ?
    "[lindex $problems 0][expr {[llength $problems] > 1 ? ", [llength $problems] problems in all" : ""}]" :
    "$chains chains, longest $longest, [expr {$shared ? "one shared among families and the others " : ""}]one family each, none ends on one of $first_stages first stages"}]
  foreach problem [lrange $problems 1 end] {
    puts "     $problem"
  }
}

# layers
# Signals stay on M7 and below by the flow's routing setting, and the supplies
# reach M8 and M9 with their pins on M9.
set handle [open flow/layers.tcl]
set settings [read $handle]
close $handle
set ok [regexp -- {-signal M(\d)-M(\d)} $settings -> low high]
judge signal_layers [expr {$ok && $low >= 1 && $high == 7}] [expr {$ok ? "flow routes signals on M$low to M$high" : "no signal layer setting"}]

set supply_layers {}
set pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { dict set pin_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set ok [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [dict keys $pin_layers] eq "M9"}]
judge supply_layers $ok "straps on [lsort [dict keys $supply_layers]], supply pins on [dict keys $pin_layers]"

puts "floorplan check: $open open"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
