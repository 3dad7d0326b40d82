source flow/kit.tcl
read_db $build/stitched.odb
read_sdc constraints/flow.sdc
set block [ord::get_db_block]
set problems {}

# every endpoint constrained, every register clocked
with_output_to_variable setup {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup] ne ""} {
  puts $setup
  lappend problems "check_setup reports [llength [split [string trim $setup] \n]] lines"
}

# legal macros
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
# Cells are not yet on rows, so the grid is checked without them.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "$net grid: $message"
  }
}

foreach problem [lrange $problems 0 19] {
  puts "FAIL $problem"
}
if {[llength $problems]} {
  error "[llength $problems] problems in the flow check"
}
puts "flow check: clean"
