set platform $::env(PLATFORM_DIR)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_FLAT)

# one corner per session
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

source scripts/port_groups.tcl
write_group_slacks $out.slack

# early and late clock arrival at a pin
proc arrival {clock pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set $side ""
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        set $side [sta::time_sta_ui $time]
      }
    }
  }
  if {$min eq "" || $max eq ""} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $min $max]
}

# early and late clock arrival at each register that the port budgets count from
# The parent adds them to its own budgets, so that the two sessions differ by
# the model alone. For a generated clock, the input paths from a reference
# register get back the spread of the clock's source latency as reconvergence
# pessimism, which the parent can't see, so it is written out too.
set handle [open $out.reference w]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  lassign [arrival $clock $::clock_arrival::chosen($key)] min max
  set common 0.0
  set object [get_clocks $clock]
  if {[get_property $object is_generated]} {
    lassign [arrival $clock [lindex [$object sources] 0]] source_min source_max
    set common [expr {$source_max - $source_min}]
  }
  puts $handle [format "%s %.3f %.3f %.3f %s" $clock $min $max $common [lindex [split $key ,] 1]]
}
close $handle
