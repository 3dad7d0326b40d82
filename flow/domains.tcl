# registers and macros below each clock root
# Each functional clock reaches its registers through one mux or gate and a
# tree of buffers, and tclk passes through all of them in shift mode.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend sinks [$inst getName]
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    lappend sinks {*}[tree_sinks [$output getNet]]
  }
  return $sinks
}

proc clock_domains {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach root {u_cclk_mux u_pclk_mux u_lclk_or u_switch_full_mux u_switch_degraded_mux} {
    set inst [$block findInst u_clocks.$root.u_cell]
    if {$inst eq "NULL"} {
      error "no clock root u_clocks.$root.u_cell"
    }
    dict set domains $root [tree_sinks [[$inst getFirstOutput] getNet]]
  }
  return $domains
}

# Hold in shift mode is repaired between the trees and at the ports. Paths
# between trees cross through synchronizers or hop between chains in function,
# with most of a period to spare. The ports count from the mean arrival of all
# trees, so scan_in and tap inputs into the late lclk tree and the outputs of
# the early pclk tree miss hold here only. Paths inside one tree are left to
# the full mode, where delay on them would cost setup at 1 GHz.
proc shift_hold_scope {} {
  set total 0
  dict for {root names} [clock_domains] {
    if {[llength $names] == 0} continue
    set cells [get_cells [lmap name $names {string map {[ \\[ ] \\]} $name}]]
    set_false_path -hold -from $cells -to $cells
    incr total [llength $names]
  }
  puts "shift hold repair: paths inside $total clocked cells' own trees left to the full mode"
}
