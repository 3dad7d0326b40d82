# write_timing_model leaves out every set_timing_derate, so the model session
# reads the derates as scaled copies of the Liberty and the parasitics.

# Liberty with the delay tables scaled
# Only cell_rise and cell_fall are scaled, as set_timing_derate -cell_delay
# scales delays alone. Slews and setup and hold tables stay as they are.
proc derated_view {path factors} {
  set tag [string map {. p} [join [dict values $factors] _]]
  set copy $::build/lib/derated/[regsub {\.gz$} [file tail $path] {}].$tag
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set input [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $input
  }
  set partial $copy.[pid]
  set output [open $partial w]
  set factor [dict get $factors *]
  set table 0
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\s*library\s*\(\s*"?)([^")]+)(.*)$} $line -> head name tail]} {
      set line ${head}${name}_$tag$tail
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)} $line -> cell]} {
      set factor [expr {[dict exists $factors $cell] ? [dict get $factors $cell] : [dict get $factors *]}]
    }
    if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line]} {
      set table 1
    } elseif {[regexp {^\s*[a-z_]+\s*\(} $line] && ![regexp {^\s*(index_\d|values)\s*\(} $line]} {
      set table 0
    }
    if {$table && [regexp {^\s*values\s*\(} $line]} {
      set scaled 1
    }
    if {$scaled && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head numbers tail]} {
      set line $head[join [lmap number [split $numbers ,] {format %.6g [expr {$number * $factor}]}] {, }]$tail
    }
    if {$scaled && [string match *)* $line]} {
      set scaled 0
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $partial $copy
  return $copy
}

# late and early parasitics
proc read_derated_parasitics {path derates} {
  foreach {side option} {late -max early -min} {
    set factor [dict get $derates net $side]
    read_spef $option [derated_parasitics $path $factor $::build/parasitics/[file tail $path].[string map {. p} $factor]]
  }
}

# parasitics with the resistances scaled
# Wire delay follows resistance, so a net derate becomes a SPEF whose *RES
# values are scaled.
proc derated_parasitics {path factor copy} {
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set input [open $path]
  set partial $copy.[pid]
  set output [open $partial w]
  set resistances 0
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set resistances [string match {\*RES*} $line]
    } elseif {$resistances && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)\s*$} $line -> head ohms]} {
      set line $head[format %.6g [expr {$ohms * $factor}]]
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $partial $copy
  return $copy
}

# late and early views of one Liberty file, read as the max and min libraries
proc read_derated_liberty {path derates} {
  foreach {side option} {late -max early -min} {
    read_liberty $option [derated_view $path [dict get $derates $side]]
  }
}

# Other clocks stop at the generated clock's pin, as they do at the generated
# clock. The arcs into it from inputs that the master doesn't reach are
# disabled as well, since the writer's insertion delays pass a stopped clock.
proc stop_other_clocks {name master} {
  set pin [get_pins $name]
  set cell [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set reached [lmap input $inputs {expr {$master in [lmap clock [get_property $input clocks] {get_name $clock}]}}]
  set others [lsearch -all -inline -not -exact [lmap clock [all_clocks] {get_name $clock}] $master]
  set_sense -type clock -stop_propagation -clocks [get_clocks $others] $pin
  foreach input $inputs master_reaches $reached {
    if {!$master_reaches} {
      set_disable_timing -from [get_property $input lib_pin_name] -to [get_property $pin lib_pin_name] $cell
    }
  }
}

# Constraints written by write_sdc, rewritten for the model writer. Returns
# the new text and the derates {late {* factor cell factor} early {...} net
# {late factor early factor}}.
proc model_constraints {text} {
  set derates [dict create late [dict create * 1.0] early [dict create * 1.0] net [dict create late 1.0 early 1.0]]
  set generated {}
  set uncertainty {}
  set lines {}
  foreach line [split [string map [list "\\\n" ""] $text] \n] {

    # The parent sets the drivers of the block's inputs itself, and the
    # model writer would count the clock port's driving cell into every arc.
    if {[string match set_driving_cell* $line]} {
      continue
    }

    # derates
    if {[string match set_timing_derate* $line]} {
      set words [regsub -all {\s+} [string trim $line] { }]
      if {[regexp {^set_timing_derate (-cell_delay |-net_delay )?-(early|late) ([0-9.]+)$} $words -> type side factor]} {
        if {$type ne "-net_delay "} {
          dict set derates $side * $factor
        }
        if {$type ne "-cell_delay "} {
          dict set derates net $side $factor
        }
      } elseif {[regexp {^set_timing_derate -cell_delay -(early|late) ([0-9.]+) \[get_lib_cells \{[^/]+/([^/\}]+)\}\]$} $words -> side factor cell]} {
        dict set derates $side $cell $factor
      } else {
        error "the model can't carry this derate: $line"
      }
      continue
    }

    # link clock on its source port
    # The generated clock on the mux output has no port, so the model writer
    # gives it no arcs. Its selected source clock takes its place and is
    # propagated through the mux, and the other clocks stop at the mux
    # output as they do at the generated clock.
    if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\] -combinational .*\[get_pins \{(\S+)\}\]$} $line -> name master pin]} {
      dict set generated $name $master
      lappend lines "stop_other_clocks {$pin} $master"
      continue
    }
    if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value name]} {
      dict set uncertainty $name $side $value
    }
    dict for {name master} $generated {
      if {[regexp "^set_clock_uncertainty .* $name\$|^set_propagated_clock \\\[get_clocks \\{$name\\}\\\]\$" $line]} {
        set line ""
      }
      set line [string map [list "\[get_clocks {$name}\]" "\[get_clocks {$master}\]"] $line]
    }
    lappend lines $line
  }
  dict for {name master} $generated {
    if {[dict get $uncertainty $name] ne [dict get $uncertainty $master]} {
      error "$name has another uncertainty than $master, which takes its place in the model"
    }
  }
  return [list [join $lines \n] $derates]
}
