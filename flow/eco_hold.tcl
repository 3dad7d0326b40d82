source flow/kit.tcl
read_db $::env(ECO_DB)
source flow/rc.tcl
source flow/layers.tcl
set_thread_count $::env(ROUTE_THREADS)

set block [ord::get_db_block]
set report $build/reports/eco_hold
file delete -force $report.drc.rpt

# shift-mode hold on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# and that register is chosen when the constraints are read. The ECO rounds
# read them before the parasitics, and chose a register about 20 ps earlier
# at FF than the sign-off does (run f8), so output hold from the early pclk
# tree looked met there and missed in the sign-off. Here the parasitics come
# first, and are read again after the port loads.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set margin 5.0
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells

proc hold_slack {endpoint} {
  set path [find_timing_paths -path_delay min -corner fast -to $endpoint]
  return [get_property $path slack]
}

# Each short endpoint gets a delay cell on a net of its own: ahead of the D pin
# of a register, or ahead of the port buffer of an output, so that no other
# endpoint's path is longer.

set short {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[llength $short] / 2 > $::env(ECO_HOLD_MAX)} {
  error "[expr {[llength $short] / 2}] shift hold endpoints under $margin ps, more than a targeted round should mend"
}

set changes [open $report.changes.txt w]
set touched {}
set added {}
set index 0
foreach {name before} $short {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0} {
    set endpoint $port
    set driver NULL
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "no cell drives the port $name"
    }
    set pin [get_pins [$driver getName]/A]
  } else {
    set endpoint [get_pins $name]
    set pin $endpoint
  }
  set net [get_nets -of_objects $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  # the tool may add a suffix to both names, so the cell is found as the driver
  set load [$block findITerm [get_full_name $pin]]
  set buffer NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {![string match eco_hold_* $buffer]} {
    error "no delay cell ahead of $name"
  }
  set after [hold_slack $endpoint]
  foreach cell [lrange $delay_cells 1 end] {
    if {$after >= $margin} break
    replace_cell [get_cells $buffer] $cell
    set after [hold_slack $endpoint]
  }
  puts $changes [format "%s %s hold %.1f -> %.1f ps" $name [get_property [get_cells $buffer] ref_name] $before $after]
  if {$after < 0} {
    error "shift hold at $name is still $after ps after the largest delay cell"
  }
  lappend added [$block findInst $buffer]
  lappend touched [get_full_name $net]
  incr index
}

# clock leaves near the slew limit
# The sign-off limits clock slew to 60 ps at TT, which is about 71 ps at SS
# here. One leaf passed it in run f8 (clknet_leaf_31_clk_core, 61.3 ps at TT),
# so a leaf driver with a sink over 65 ps at SS gets the next larger buffer.
# The sign-off counts the registers' clock pins only, and the buffers above the
# leaves are left as built.
set larger {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach clock_net [get_nets -quiet clknet_leaf_*] {
  set worst 0.0
  set driver ""
  foreach clock_pin [get_pins -quiet -of_objects $clock_net] {
    if {[get_property $clock_pin direction] eq "output"} {
      set driver [get_cells -of_objects $clock_pin]
      continue
    }
    set worst [expr {max($worst, [get_property $clock_pin slew_max])}]
  }
  if {$worst <= 65.0 || $driver eq ""} continue
  set master [get_property $driver ref_name]
  if {![dict exists $larger $master]} {
    error "clock slew [format %.1f $worst] ps on [get_full_name $clock_net], whose driver $master has no larger size here"
  }
  replace_cell $driver [dict get $larger $master]
  set after 0.0
  foreach clock_pin [get_pins -quiet -of_objects $clock_net] {
    if {[get_property $clock_pin direction] ne "output"} {
      set after [expr {max($after, [get_property $clock_pin slew_max])}]
    }
  }
  puts $changes [format "%s %s clock slew %.1f -> %.1f ps" [get_full_name $driver] [dict get $larger $master] $worst $after]
  lappend added [$block findInst [get_full_name $driver]]
  incr index
}
close $changes
puts "cells added or resized $index"
puts [exec cat $report.changes.txt]

# legal rows for the new cells alone
if {$index > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  global_connect
  source flow/eco_route.tcl
  eco_route $block $report.drc.rpt $::env(ECO_OUT) $report.antenna.rpt
} else {
  global_route -end_incremental
}

write_db $::env(ECO_OUT)
