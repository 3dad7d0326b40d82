# usage: tclsh scripts/compare_slack.tcl FOLDER [MODE_CORNER ...]
# Compares the endpoint slacks of the own and the hand-off constraints in
# FOLDER (own_MODE_CORNER.slack, handoff_MODE_CORNER.slack), in ps.
set folder [lindex $argv 0]
set cases [lrange $argv 1 end]
if {![llength $cases]} {
  set cases {full_ss full_ff degraded_ss degraded_ff shift_ss shift_ff}
}
set tolerance 0.5

proc read_slacks {file} {
  set slacks [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    # the role can be two words (output setup)
    if {![regexp {^(\S+) (.+) (\S+) (\S+) (\S+)$} $line -> side role clock pin slack]} {
      error "$file: cannot read $line"
    }
    set key [list $side $role $clock $pin]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $handle
  if {![dict size $slacks]} {
    error "$file holds no slack"
  }
  return $slacks
}

proc worst {slacks side {clock *}} {
  set found {}
  dict for {key slack} $slacks {
    if {[lindex $key 0] eq $side && [string match $clock [lindex $key 2]] && ($found eq "" || $slack < $found)} {
      set found $slack
    }
  }
  return $found
}

set failures 0
# The worst setup and hold slack of each capture clock must agree. One
# reference pin serves both corners, so single endpoints at the ports can
# differ by more, and are counted.
puts [format "%-9s %-6s %10s %10s %10s %10s %9s %8s %6s  %s" mode corner "setup own" "setup sdc" "hold own" "hold sdc" endpoints largest "> 0.5" result]
foreach case $cases {
  lassign [split $case _] mode corner
  set own [read_slacks $folder/own_${mode}_$corner.slack]
  set handoff [read_slacks $folder/handoff_${mode}_$corner.slack]
  set problems {}
  set largest 0.0
  set over 0
  dict for {key slack} $own {
    if {![dict exists $handoff $key]} {
      lappend problems "missing [join $key]"
      continue
    }
    set difference [expr {abs($slack - [dict get $handoff $key])}]
    set largest [expr {max($largest, $difference)}]
    incr over [expr {$difference > $tolerance}]
  }
  dict for {key slack} $handoff {
    if {![dict exists $own $key]} {
      lappend problems "extra [join $key]"
    }
  }
  set figures {}
  foreach side {max min} {
    lappend figures [worst $own $side] [worst $handoff $side]
  }
  set clocks [lsort -unique [lmap key [dict keys $own] { lindex $key 2 }]]
  foreach side {max min} {
    foreach clock $clocks {
      set mine [worst $own $side $clock]
      set theirs [worst $handoff $side $clock]
      if {$mine ne "" && $theirs ne "" && abs($mine - $theirs) > $tolerance} {
        lappend problems "worst $side slack at $clock differs by [format %.2f [expr {$theirs - $mine}]] ps"
      }
    }
  }
  set result [expr {[llength $problems] ? "FAIL [lindex $problems 0]" : "PASS"}]
  incr failures [llength $problems]
  puts [format "%-9s %-6s %10.2f %10.2f %10.2f %10.2f %9d %8.2f %6d  %s" $mode [string toupper $corner] {*}$figures [dict size $own] $largest $over $result]
}
exit [expr {$failures > 0}]
