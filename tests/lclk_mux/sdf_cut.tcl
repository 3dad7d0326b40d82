# usage: tclsh tests/lclk_mux/sdf_cut.tcl NAMES SDF OUT min|max
# keeps the cells that NAMES lists, under their short names
lassign $argv names_file sdf_file out_file side

# Tie cells have no delays. The names are compared without their escapes,
# since OpenSTA escapes the dots and brackets of flat names.
set names [dict create]
set timed 0
set handle [open $names_file]
while {[gets $handle line] >= 0} {
  lassign $line name short master
  dict set names [string map {\\ {}} $name] $short
  if {![string match TIE* $master]} {
    incr timed
  }
}
close $handle

set handle [open $sdf_file]
set lines [split [read $handle] \n]
close $handle

# Icarus reads no conditional path, no empty typical value and no operating
# point range, so the conditional entries (each arc also has a plain one) and
# the operating point are left out, and each triple takes the chosen side's value.
set pick [expr {$side eq "min" ? {(\1:\1:\1)} : {(\2:\2:\2)}}]
set target [open $out_file w]
set cells 0
set longest 0.0
set longest_wire {}
set keep 1
set skip 0
foreach line $lines {
  if {$skip} {
    set skip 0
    continue
  }
  if {[regexp {^\s*\(COND } $line]} {
    set skip 1
    continue
  }
  if {[regexp {^\s*\((VOLTAGE|PROCESS|TEMPERATURE) } $line]} continue
  set line [regsub -all {\(([-0-9.]+)::([-0-9.]+)\)} $line $pick]
  set line [regsub {\(CELLTYPE "tru"\)} $line {(CELLTYPE "tru_clocks")}]

  # cell header, kept when the instance is in the cone
  # The design's own cell holds only wires, which are left out below.
  if {$line eq " (CELL"} {
    set keep pending
    set block [list $line]
    continue
  }
  if {$keep eq "pending"} {
    lappend block $line
    if {![regexp {^\s*\(INSTANCE\s*(.*)\)\s*$} $line -> instance]} continue
    set instance [string map {\\ {}} $instance]
    if {[dict exists $names $instance]} {
      set keep 1
      incr cells
      lset block end "  (INSTANCE [dict get $names $instance])"
    } else {
      set keep 0
      continue
    }
    puts $target [join $block \n]
    continue
  }
  if {$line eq ")"} {
    puts $target $line
    continue
  }

  # Wire delays are left out. Icarus annotates at time 0, after the testbench
  # has set its static inputs, and an annotated wire whose source never changes
  # again stays unknown. The longest wire of the cone is printed.
  if {[regexp {^\s*\(INTERCONNECT (\S+) (\S+) \(([-0-9.]+)} $line -> from to delay]} {
    set from [string map {\\ {}} $from]
    set to [string map {\\ {}} $to]
    if {[dict exists $names [file dirname $from]] && [dict exists $names [file dirname $to]] && $delay > $longest} {
      set longest $delay
      set longest_wire "[dict get $names [file dirname $from]]/[file tail $from] to [dict get $names [file dirname $to]]/[file tail $to]"
    }
    continue
  }
  if {$keep ne "0"} {
    puts $target $line
  }
}
close $target

puts "$cells cells, wire delays left out, the longest $longest ps ($longest_wire)"
if {$cells != $timed} {
  puts "FAIL: $sdf_file holds $cells of the $timed cells with delays"
  exit 1
}
