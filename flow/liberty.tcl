# The falling clock arcs of the kit's clock gates hold the condition
# (ENA) + (!ENA * SE), under which OpenSTA passes no rising edge through a gate
# whose enable is held at 1 by case analysis, as the lclk test gate's is in
# shift mode. Its registers would go untimed there, so the flow reads a copy
# without that condition.
proc timing_view {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set copy $::build/lib/timing/[file tail $path]
  file mkdir [file dirname $copy]
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "no clock gate condition found in $path"
  }
  set partial $copy.[pid]
  set handle [open $partial w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $partial $copy
  return $copy
}

