source flow/kit.tcl
read_db $build/placed.odb
read_sdc constraints/flow.sdc

source flow/rc.tcl
source flow/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $build/reports/cts

proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name"
  }
  return $found
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock root cells
# Larger LVT cells than the RTL's wrappers give, because their delay and output
# slew count against the 350 ps insertion target in every mode.
set db [ord::get_db]
foreach {pattern master} {
  u_clocks.u_lclk_or.u_cell OR3x4_ASAP7_75t_L
  u_clocks.u_lclk_gate_?.u_cell ICGx2_ASAP7_75t_L
  u_clocks.u_*_mux.u_cell AO22x2_ASAP7_75t_L
} {
  foreach cell [$block getInsts] {
    if {![string match $pattern [$cell getName]]} continue
    if {![$cell swapMaster [$db findMaster $master]]} {
      error "[$cell getName] cannot take $master"
    }
  }
}

# test muxes at their clock pins
# The input wire from a pin to the mux is driven by the port's driver alone,
# so the mux stands beside the pin.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.270 * $dbu)}]
set core [$block getCoreArea]
foreach {name port} {u_clocks.u_cclk_mux.u_cell cclk u_clocks.u_pclk_mux.u_cell pclk} {
  lassign [pin_center $port] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - round(2.0 * $dbu))) / $site * $site}]
  set y [expr {[$core yMin] + (max([$core yMin], min($y, [$core yMax] - $row)) - [$core yMin]) / $row * $row}]
  [inst $name] setLocation $x $y
}

# lclk root at the east edge
# The two gates sit one row either side of the OR3, which is level with the
# midpoint of the lclk_f and lclk_d pins, so both inputs take equal routes and
# the modes differ only by their gate arcs. The test gate sits beside the OR3.
set full_y [lindex [pin_center lclk_f] 1]
set degraded_y [lindex [pin_center lclk_d] 1]
set middle [expr {[$core yMin] + (($full_y + $degraded_y) / 2 - [$core yMin]) / $row * $row}]
set or_cell [inst u_clocks.u_lclk_or.u_cell]
set or_x [expr {[$core xMax] - [[$or_cell getMaster] getWidth] - round(1.0 * $dbu)}]
set or_x [expr {$or_x / $site * $site}]
$or_cell setLocation $or_x $middle
set gate_x [expr {$or_x + round(0.108 * $dbu)}]
foreach {name y} [list u_clocks.u_lclk_gate_f.u_cell [expr {$middle - $row}] \
  u_clocks.u_lclk_gate_d.u_cell [expr {$middle + $row}]] {
  set gate [inst $name]
  set x [expr {([$core xMax] - [[$gate getMaster] getWidth] - round(0.5 * $dbu)) / $site * $site}]
  $gate setLocation $x $y
}
set test_gate [inst u_clocks.u_lclk_gate_t.u_cell]
$test_gate setLocation [expr {($or_x - [[$test_gate getMaster] getWidth] - round(0.5 * $dbu)) / $site * $site}] $middle

# The rate-switch flops and their clock muxes drive the gate enables and take
# lclk_f and lclk_d too, so they join the root, and the clock inputs get no tree
# of their own across the die.
set switch_x [expr {$or_x - round(4.0 * $dbu)}]
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![string match u_clocks.* $name] || [string match u_clocks.u_lclk_*.u_cell $name]} continue
  if {[string match u_clocks.u_cclk_mux* $name] || [string match u_clocks.u_pclk_mux* $name]} continue
  if {[regexp {^u_clocks\.u_(apb_reset|core_reset|link_reset|link_reset_core)_sync} $name]} continue
  $cell setLocation $switch_x $middle
}
detailed_placement
foreach name {u_clocks.u_lclk_or.u_cell u_clocks.u_lclk_gate_f.u_cell u_clocks.u_lclk_gate_d.u_cell u_clocks.u_lclk_gate_t.u_cell
  u_clocks.u_cclk_mux.u_cell u_clocks.u_pclk_mux.u_cell} {
  [inst $name] setPlacementStatus FIRM
}

# test inputs to the clock roots
# tclk and test_mode reach the muxes and gates at three edges of the die, and
# case analysis keeps repair_design off both nets. Each distant group of loads
# gets a buffer beside it, and the port a buffer beside its pin.
#
# On tclk, a group more than 60 um from the pin gets a pair of inverters
# instead: one halfway along the wire and one beside the group. In run f12 the
# port buffer drove the BUFx4 at the lclk root over 209 um (an 89 ps wire at
# SS), and each buffer on the way added its own excess of fall over rise delay
# to that of the lclk mux's OR3 (33.8 ps at SS). The tclk pulse at the mux
# output came out 50.6 ps long at SS, outside the lclk mux check's 50 ps. In an
# inverter pair each edge takes the rise of one inverter and the fall of the
# other, so the two excesses mostly cancel. Measured on the clock-tree estimate
# of run f12's placement at SS (flow/cts.tcl with a halfway buffer, then the
# two cells swapped): a BUFx12 repeater and the BUFx4 gave 47.1 ps, INVx4 and
# INVx4 39.8 ps, INVx8 halfway and INVx4 at the group 37.8 ps, larger pairs
# 37.6 to 38.5 ps.
proc buffer_static_input {port {invert_far 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  lassign [pin_center $port] pin_x pin_y

  set groups {}
  foreach iterm [[$block findNet $port] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set found -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_x group_y
      if {abs($group_x - $x) + abs($group_y - $y) < $reach} {
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y [list $pin]]
    } else {
      lset groups $found 2 end+1 $pin
    }
  }

  set index 0
  foreach group $groups {
    lassign $group x y pins
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < 1.5 * $reach} continue
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port -load_pins [get_pins $pins] \
      -buffer_name ${port}_group_$index -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$invert_far && $distance > 3 * $reach} {
      # insert_buffer appends a number to the name that it is given
      set group [$block findInst [get_full_name [one_cell ${port}_group_${index}*]]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $port \
        -load_pins [get_pins [$group getName]/A] -buffer_name ${port}_repeater_$index \
        -location [list [expr {($x + $pin_x) / 2.0 / $dbu}] [expr {($y + $pin_y) / 2.0 / $dbu}]]
      set repeater [$block findInst [get_full_name [one_cell ${port}_repeater_${index}*]]]
      # two inversions: the loads keep the port's polarity
      $repeater swapMaster [lib_master INVx8_ASAP7_75t_L]
      $group swapMaster [lib_master INVx4_ASAP7_75t_L]
    }
    incr index
  }
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $port -buffer_name ${port}_port \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.0}]]
}
proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells match $pattern"
  }
  return $cells
}
proc lib_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}
buffer_static_input tclk 1
buffer_static_input test_mode

# register file clocks off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the flops, so their pins are taken off here and hung on the register
# tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    dict set macro_clocks [$inst getName]/$pin [$net getName]
    $iterm disconnect
  }
}

# trees
# LVT buffers throughout, because the tree must reach the flops within the
# 350 ps insertion target at SS. The trunk after each test mux gets a strong
# buffer beside the mux, since the mux itself would drive the wire to the tree's
# root.
foreach {net mux} {clk_core u_clocks.u_cclk_mux.u_cell clk_apb u_clocks.u_pclk_mux.u_cell} {
  set box [[inst $mux] getBBox]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $net -buffer_name ${net}_trunk \
    -location [list [expr {double([$box xMax]) / $dbu + 0.5}] [expr {double([$box yMin]) / $dbu}]]
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -delay_buffer_derate 0 -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The builder balances the few rate-switch flops on lclk_f and lclk_d against
# the whole lclk tree by a chain of delay buffers ahead of the gates, which adds
# about 180 ps to every lclk flop. The gates stand beside the pins, so every
# buffer on those two nets is taken out again.
set removed 0
foreach port {lclk_f lclk_d} {
  set net [$block findNet $port]
  set pending 1
  while {$pending} {
    set pending 0
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} continue
      set output [[$cell getFirstOutput] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load getInst] eq $cell} continue
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $cell
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set pending 1
      break
    }
  }
}
puts "removed $removed buffers on lclk_f and lclk_d"

# clock port buffers
# Each clock port meets one buffer beside its pin, ahead of the mux or gates
# there. lclk_f and lclk_d get the same cell, so the modes stay matched.
foreach port {cclk pclk lclk_f lclk_d} {
  lassign [pin_center $port] x y
  set x [expr {max([$core xMin] + $dbu, min($x, [$core xMax] - 2 * $dbu))}]
  set y [expr {max([$core yMin] + $dbu, min($y, [$core yMax] - $dbu))}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $port -buffer_name ${port}_port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# macro clock pins on the register tree
# Each pin is clocked one buffer ahead of the registers nearest to it. That
# keeps the macros' input hold cheap and leaves their read path the register's
# time.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue

    # dummy loads of the tree builder drive nothing
    set output [$buffer getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue

    set below [leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves [list $buffer $net]
    }
  }
  return $leaves
}

set hung [open $report.macro_clocks.txt w]
dict for {pin root_name} $macro_clocks {
  lassign [split $pin /] macro_name pin_name
  set macro [inst $macro_name]
  set root [$block findNet $root_name]
  set leaves [leaf_buffers $root]
  if {[llength $leaves] == 0} {
    error "no tree below $root_name for $pin"
  }
  set pin_box [[$macro findITerm $pin_name] getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer input
    set box [$buffer getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input
      set best_distance $distance
    }
  }

  # The pin's own buffer takes the place of the leaf buffer, so the pin goes one
  # level further up, onto the input of the buffer that drives that leaf's net.
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set best [$input getNet]
        }
      }
    }
  }
  [$macro findITerm $pin_name] connect $best

  # Each macro pin gets a buffer of its own beside it, so that its large pin
  # capacitance slows no register leaf, and it arrives with the leaves.
  set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMin]) / $dbu}]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$best getName] -load_pins [get_pins $macro_name/$pin_name] \
    -location $location -buffer_name [string map {. _} $macro_name]_${pin_name}_buffer
  puts $hung [format "%-40s %-5s %-10s %-40s %6.1f um" $macro_name $pin_name $root_name [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}
close $hung
write_db $build/cts_tree.odb

# timing with the trees
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report.skew.txt
report_worst_slack -max -digits 1 > $report.before_repair.txt
report_worst_slack -min -digits 1 >> $report.before_repair.txt

# nets held by case analysis
# repair_design passes over a net that case analysis holds constant, and the
# flow's constraints hold test_mode and tclk. Their copies, such as the inverted
# test_mode at the clock muxes, cross the die and switch in the other modes, so
# the electrical repair is made with that case analysis lifted.
unset_case_analysis [get_ports {test_mode tclk}]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {test_mode tclk}]

# setup and hold repair at both corners
# Hold buffers may use the delay cells, which the stock list bars.
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 70
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 30
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report.timing.txt
report_tns -digits 1 >> $report.timing.txt
report_worst_slack -min -digits 1 >> $report.timing.txt
report_tns -min -digits 1 >> $report.timing.txt
set handle [open $report.timing.txt a]
puts $handle "hold buffers $hold_buffers"
close $handle
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report.hold_paths.txt
report_clock_skew -setup -digits 1 >> $report.skew.txt
foreach name {before_repair timing} {
  puts [read [set handle [open $report.$name.txt]]]
  close $handle
}

write_db $build/cts_full.odb
