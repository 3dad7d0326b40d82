# The clock-tree database by default; FAULT_SOURCE and FAULT_DB name another
# database and the output, which the sign-off's fault entry points at the final
# database itself.
set source [expr {[info exists ::env(FAULT_SOURCE)] ? $::env(FAULT_SOURCE) : "$::env(BUILD)/cts.odb"}]
set output [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "$::env(BUILD)/clock_fault.odb"}]
read_db $source
set block [ord::get_db_block]

# leaf buffers of the cclk tree
# The tree's dummy loads drive nothing and are passed over.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [leaf_buffers [$output getNet]]
    if {[llength $below]} {
      lappend leaves {*}$below
    } else {
      lappend leaves $inst
    }
  }
  return $leaves
}

set root [[[$block findInst u_clocks.u_cclk_mux.u_cell] findITerm Y] getNet]
set chosen ""
set most 0
foreach leaf [leaf_buffers $root] {
  set sinks [llength [[[$leaf getFirstOutput] getNet] getITerms]]
  if {$sinks > $most} {
    set chosen $leaf
    set most $sinks
  }
}
if {$chosen eq ""} {
  error "no buffer below [$root getName]"
}

# The delay cell puts about 250 ps on this leaf's registers.
set slow [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
puts "[$chosen getName]: [[$chosen getMaster] getName] to [$slow getName], [expr {$most - 1}] sinks"
$chosen swapMaster $slow
write_db $output
