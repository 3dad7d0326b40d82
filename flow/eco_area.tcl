# area stage
# The frozen outline was sized for 53% of the core, and the floorplan check
# allows 49% to 55% on every database. The mended RTL of run f18 came to 54.3%
# after placement and 55.3% after the clock tree, hold repair and the ECO,
# while about 12,000 of its combinational cells had more than 200 ps of setup
# slack at SS and a smaller cell of the same function. This stage gives such
# cells that smaller cell, largest saving first, until the cells and macros
# fill AREA_TARGET percent of the core, and routes again every net on a
# changed cell.
#
# A cell is taken only if it is combinational, off every clock net and outside
# the clock unit; its output is on a constrained path with AREA_SLACK ps of
# setup at SS; no input of it is driven by a register, whose clock-to-output a
# lighter load would shorten on the scan path after it, which these
# constraints do not time; and every driver of its inputs keeps AREA_HOLD ps
# of hold at FF, since a lighter load makes that driver faster. After the swaps, each cell on a path that ends
# under the setup or hold bar, or whose output net breaks a slew limit 15%
# below the kit's, a capacitance or a fanout limit, gets its old cell back,
# until no path or net is left.
#
# AREA_DB and AREA_SPEF are the database and its extraction; AREA_REPORT is
# the stem of the reports. Without AREA_OUT the stage stops after the swaps,
# for a trial; with it, the changed cells are legalized, their nets routed
# again and the database written there.
source flow/kit.tcl
read_db $::env(AREA_DB)
source flow/rc.tcl
source flow/layers.tcl
if {[info exists ::env(ROUTE_THREADS)]} {
  set_thread_count $::env(ROUTE_THREADS)
}

set block [ord::get_db_block]
set report $::env(AREA_REPORT)
set target [expr {[info exists ::env(AREA_TARGET)] ? $::env(AREA_TARGET) : 54.5}]
set slack_bar [expr {[info exists ::env(AREA_SLACK)] ? $::env(AREA_SLACK) : 100.0}]
set hold_bar [expr {[info exists ::env(AREA_HOLD)] ? $::env(AREA_HOLD) : 15.0}]

global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(AREA_SPEF)
read_spef -corner fast $::env(AREA_SPEF)
set ::clock_tree_built 1
read_sdc constraints/full.sdc
read_spef -corner slow $::env(AREA_SPEF)
read_spef -corner fast $::env(AREA_SPEF)

proc worst {kind} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set slack 1e9
  foreach path [find_timing_paths -path_delay $kind -corner $corner] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# utilization as the floorplan check counts it
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} continue
    set cells [expr {$cells + [area [$inst getMaster]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $cells / ([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]])}]
}

# the smallest master of each function and threshold, by the kit's names
set smallest [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![regsub {x[0-9p]+f?(_ASAP7_75t_[RLS]+)$} [$master getName] {\1} family]} continue
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} continue
    if {![dict exists $smallest $family] || [area $master] < [area [dict get $smallest $family]]} {
      dict set smallest $family $master
    }
  }
}

# the worst slack at the cell's pins of a direction, or "" where no
# constrained path runs
proc worst_pin {inst kind direction} {
  set worst ""
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == $direction"] {
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set before_setup [worst max]
set before_hold [worst min]
set before_util [utilization $block]
set setup_floor [expr {min($before_setup, 10.0)}]
set hold_floor [expr {min($before_hold, 5.0)}]
set handle [open $report.changes.txt w]
puts $handle [format "before: setup %.1f ps, hold %.1f ps, utilization %.2f%%" $before_setup $before_hold $before_util]

# candidates, largest saving first
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isFixed] || [$inst isDoNotTouch]} continue
  set name [$master getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|TIE|HB|CKINV|fake)} $name]} continue
  if {[string match u_clocks.* [$inst getName]] || [regexp {^clk(buf|load)} [$inst getName]]} continue
  if {![regsub {x[0-9p]+f?(_ASAP7_75t_[RLS]+)$} $name {\1} family] || ![dict exists $smallest $family]} continue
  set small [dict get $smallest $family]
  set saving [expr {[area $master] - [area $small]}]
  if {$saving <= 0} continue
  set ok 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    # The clock unit's cells have flat names, and its nets keep the unit's.
    if {[$net getSigType] eq "CLOCK" || [string match u_clocks.* [$net getName]]} {
      set ok 0
      break
    }
    if {[$iterm isInputSignal]} {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set dinst [$driver getInst]
        if {[[$dinst getMaster] isSequential] || [[$dinst getMaster] getType] ne "CORE"} {
          set ok 0
        } elseif {[set hold [worst_pin $dinst min output]] ne "" && $hold < $hold_bar} {
          set ok 0
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set ok 0
      }
    }
  }
  if {!$ok} continue
  # A cell on no constrained path, such as those of tclk, test_mode and the
  # other nets that case analysis holds in the full mode, is left alone: its
  # slew and delay are not judged here (run f19 made the tclk repeaters and
  # the test_mode buffers INVx1, which broke the slew limit at the cclk mux).
  set setup [worst_pin $inst max output]
  if {$setup eq "" || $setup < $slack_bar} continue
  lappend candidates [list [$inst getName] [$master getName] [$small getName] $saving]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts $handle "candidates: [llength $candidates]"

# swaps until the target is reached
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set need [expr {($before_util - $target) / 100.0 * $core_area}]
set swapped [dict create]
set saved 0.0
foreach candidate $candidates {
  if {$saved >= $need} break
  lassign $candidate name old new saving
  replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
  dict set swapped $name $old
  set saved [expr {$saved + $saving}]
}
puts $handle [format "swapped %d cells, %.1f um2 of %.1f um2 needed" [dict size $swapped] $saved $need]

proc restore {name} {
  global swapped saved block
  set old [dict get $swapped $name]
  set inst [$block findInst $name]
  set saved [expr {$saved - ([area [[ord::get_db] findMaster $old]] - [area [$inst getMaster]])}]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$old] 0]
  dict unset swapped $name
}

# give back what breaks a limit or a bar
# The kit's outputs allow 320 ps of slew. The changed cells' nets are read on
# placement estimates here, and on the extraction after the route run f19 read
# up to 9 ps over the limit where the estimate had none, so the limit here is
# 15% lower.
set_max_transition 272 [current_design]
for {set round 0} {$round < 10} {incr round} {
  set back [dict create]
  # slew, capacitance and fanout: a swapped cell at a violating pin, or
  # driving the net of one
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $limits \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $swapped $inst]} {
      dict set back $inst 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set dinst [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $swapped $dinst]} {
        dict set back $dinst 1
      }
    }
  }
  # setup and hold paths under their bars
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {[dict exists $swapped $inst]} {
        dict set back $inst 1
      }
    }
  }
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_floor -group_path_count 2000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_full_name [get_cells -quiet -of_objects $pin]]
      if {[dict exists $swapped $inst]} {
        dict set back $inst 1
      }
      # a swapped cell that a path's driver feeds
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set linst [get_full_name [get_cells -quiet -of_objects $load]]
          if {[dict exists $swapped $linst]} {
            dict set back $linst 1
          }
        }
      }
    }
  }
  puts $handle [format "round %d: %d cells given back, setup %.1f ps, hold %.1f ps" $round [dict size $back] [worst max] [worst min]]
  flush $handle
  if {[dict size $back] == 0} break
  foreach name [dict keys $back] {
    restore $name
  }
}
set after_setup [worst max]
set after_hold [worst min]
puts $handle [format "after: %d cells smaller, %.1f um2 saved, utilization %.2f%%, setup %.1f ps, hold %.1f ps (estimate on the old wires)" \
  [dict size $swapped] $saved [utilization $block] $after_setup $after_hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
dict for {name old} $swapped {
  puts $handle "$name $old [[[$block findInst $name] getMaster] getName]"
}
close $handle
puts [exec head -n 4 $report.changes.txt]
puts [exec grep {^after} $report.changes.txt]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
# The nets of the changed cells are read here on placement estimates, which
# moved setup by 2 ps and hold by 0.3 ps on paths through no changed cell in
# run f18; the extraction after the route judges them. The setup stage after
# this one mends setup by threshold swaps, but no stage after it mends hold.
if {$after_hold < $hold_floor - 1.0 || $after_setup < $before_setup - 5.0} {
  error "the swaps left setup [format %.1f $after_setup] ps or hold [format %.1f $after_hold] ps under the bars"
}
if {![info exists ::env(AREA_OUT)]} {
  exit 0
}

# legal rows for the changed cells alone
set changed {}
foreach name [dict keys $swapped] {
  lappend changed [$block findInst $name]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $swapped [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
puts "cells made smaller [llength $changed], nets routed again [dict size $rerouted]"

source flow/eco_route.tcl
eco_route $block $report.drc.rpt $::env(AREA_OUT) $report.antenna.rpt
write_db $::env(AREA_OUT)
