# signal ports grouped by bus, clocks and the static test_mode aside
proc port_groups {} {
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set bus [regsub {\[\d+\]$} $name {}]
    if {$bus in {cclk lclk_f lclk_d pclk tclk test_mode}} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    dict lappend groups [list $bus $direction] $port
  }
  return $groups
}

# link_up also meets the cclk synchronizer, whose path is bounded with
# set_max_delay -ignore_clock_latency as the asynchronous inputs are, while a
# model arc counts from the clock pin. Only its link-side captures are compared.
set skipped_captures {link_up cclk}

# worst slack of the paths that start at the inputs or end at the outputs
# An empty result means that no path is constrained.
proc worst_slack {direction ports side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set bus [regsub {\[\d+\]$} [get_full_name [lindex $ports 0]] {}]
  set skipped [expr {[dict exists $::skipped_captures $bus] ? [dict get $::skipped_captures $bus] : ""}]
  set worst ""
  foreach end [find_timing_paths $through $ports -path_delay $side -group_path_count 1] {
    set capture [get_property $end endpoint_clock]
    if {$capture ne "" && [get_name $capture] eq $skipped} continue
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# one line per group, slacks in ps
proc write_group_slacks {file} {
  set handle [open $file w]
  dict for {key ports} [port_groups] {
    lassign $key bus direction
    set setup [worst_slack $direction $ports max]
    set hold [worst_slack $direction $ports min]
    puts $handle [format "%s %s %s %s" $bus $direction \
      [expr {$setup eq "" ? "-" : [format %.2f $setup]}] [expr {$hold eq "" ? "-" : [format %.2f $hold]}]]
  }
  close $handle
}
