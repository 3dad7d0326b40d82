source flow/scan_chains.tcl

set block [ord::get_db_block]

# flops by clock family
set flops [dict create core {} link {} apb {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [scan_domain $inst] $inst
  }
}
set chains [plan_chains [dict map {domain members} $flops { llength $members }]]

proc center {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc first_stage {inst} {
  return [regexp {\.sync_stage1(\[\d+\])?$} [$inst getName]]
}

# Each family is cut into upright strips of equal flop count, one a chain, and
# each strip is walked in 10 um bands, alternately west and east.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set port 0
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %8s  %s" chain domain flops last]
foreach domain {core link apb} {
  set members [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops $domain] {
    list [center $inst x] $inst
  }]] { lindex $entry 1 }]
  set count [dict get $chains $domain]
  set total [llength $members]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set keyed [lmap inst $strip {
      set row [expr {[center $inst y] / $band}]
      set along [expr {$row % 2 ? -[center $inst x] : [center $inst x]}]
      list $row $along $inst
    }]
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # A chain may not end on a synchronizer's first stage, whose output must
    # feed its second stage alone.
    set last [lindex $order end]
    if {[first_stage $last]} {
      for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
        if {![first_stage [lindex $order $i]]} break
      }
      if {$i < 0} {
        error "chain $port holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
    }

    # scan_in to the first flop, QN to SI down the chain, the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${port}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    # The RTL ties scan_out low. Its buffer and tie cell go.
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set output [$bterm getNet]
    foreach iterm [$output getITerms] {
      set driver [$iterm getInst]
      set inputs [lmap pin [$driver getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        $pin getNet
      }]
      odb::dbInst_destroy $driver
      foreach net $inputs {
        set left [$net getITerms]
        if {[llength $left] == 1 && [string match TIE* [[[lindex $left 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $left 0] getInst]
          odb::dbNet_destroy $net
        }
      }
    }
    $bterm connect $previous
    odb::dbNet_destroy $output
    puts $report [format "%-6d %-8s %8d  %s" $port $domain [llength $order] [[lindex $order end] getName]]
    incr port
  }
}
close $report
puts [exec cat $build/reports/scan_chains.txt]
