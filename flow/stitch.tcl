source flow/kit.tcl
read_db $build/global.odb
source flow/scan_chains.tcl

# supplies of the buffers that timing-driven placement added
global_connect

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

# a net that drives nothing, with the cells that drive only it
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

# Each family is cut into upright strips, one a chain (or part of the shared
# chain), and each chain is walked in 10 um bands, alternately west and east.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set port 0
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %8s  %s" chain domain flops last]
set members [dict create]
foreach domain {core link apb} {
  dict set members $domain [lmap entry [lsort -integer -index 0 [lmap inst [dict get $flops $domain] {
    list [center $inst x] $inst
  }]] { lindex $entry 1 }]
}
foreach chain $chains {
  set strip {}
  foreach range $chain {
    lassign $range domain first count
    lappend strip {*}[lrange [dict get $members $domain] $first [expr {$first + $count - 1}]]
  }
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

  # The RTL ties scan_out low, and the tie, its buffers and their nets go.
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set output [$bterm getNet]
  $bterm connect $previous
  remove_unloaded $output
  puts $report [format "%-6d %-8s %8d  %s" $port [chain_families $chain] [llength $order] [[lindex $order end] getName]]
  incr port
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

write_db $build/stitched.odb
