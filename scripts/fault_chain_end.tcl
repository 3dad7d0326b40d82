set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tru"}]
set output [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "$build/chain_fault.odb"}]
read_db $build/final.odb
source flow/scan_chains.tcl
set block [ord::get_db_block]

proc repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# last flop of the pclk chain, traced back from scan_out through its buffers
set port 15
set net [[$block findBTerm "scan_out\[$port\]"] getNet]
set toward_port ""
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    error "scan_out\[$port\] traced back to [$net getName], which has no driver"
  }
  if {[string match SDF* [[$driver getMaster] getName]]} break
  if {![repeater $driver]} {
    error "scan_out\[$port\] traced back to [$driver getName], neither a buffer nor a scan flop"
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { set toward_port $iterm }
  }
  set net [$toward_port getNet]
}
set last $driver
set last_net $net
if {$toward_port eq ""} {
  error "scan_out\[$port\] is driven by [$last getName] without a port buffer"
}

# a first stage of the same clock family, and the flop that follows it
set candidates {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [first_stage $inst] &&
      $inst ne $last && [scan_domain $inst] eq [scan_domain $last]} {
    dict set candidates [$inst getName] $inst
  }
}
if {![dict size $candidates]} {
  error "no synchronizer first stage in the family of [$last getName]"
}
set stage [dict get $candidates [lindex [lsort [dict keys $candidates]] 0]]
set open [list [[$stage findITerm QN] getNet]]
set follower ""
while {[llength $open] && $follower eq ""} {
  set open [lassign $open current]
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set follower $iterm
    } elseif {[$iterm isInputSignal] && [repeater $inst]} {
      lappend open [[$inst getFirstOutput] getNet]
    }
  }
}
if {$follower eq ""} {
  error "no scan flop follows [$stage getName]"
}

# The first stage leaves its place and goes after the last flop, so that it
# drives scan_out through the port buffers that placement put there.
set stage_in [[$stage findITerm SI] getNet]
$follower disconnect
$follower connect $stage_in
[$stage findITerm SI] disconnect
[$stage findITerm SI] connect $last_net
$toward_port disconnect
$toward_port connect [[$stage findITerm QN] getNet]
puts "chain $port: [$stage getName] moved from before [[$follower getInst] getName] to after [$last getName]"

write_db $output
