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
# A copy is kept with the SHA-256 of its source and made again when that
# changes, since the source keeps its name from one database to the next.
proc derated_parasitics {path factor copy} {
  set source [lindex [exec sha256sum $path] 0]
  if {[file exists $copy] && [file exists $copy.source]} {
    set handle [open $copy.source]
    set kept [string trim [read $handle]]
    close $handle
    if {$kept eq $source} {
      return $copy
    }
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
  set handle [open $copy.source w]
  puts $handle $source
  close $handle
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

# timing groups of the pins of one direction in a written model, each with
# its pin, first and last line, related pin (if any), type and attribute lines
proc timing_groups {lines direction} {
  set groups {}
  set group ""
  set pin ""
  set selected 0
  for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {$group eq ""} {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set selected 0
      } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> value]} {
        set selected [expr {$value eq $direction}]
      } elseif {$selected && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set group [dict create pin $pin first $number attributes {}]
        set depth 1
      }
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 1 && [regexp {^\s*\w+\s*:} $line]} {
      dict lappend group attributes $line
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {$depth == 0} {
      if {![info exists type]} {
        error "an arc of $pin has no type"
      }
      dict set group related [expr {[info exists related] ? $related : ""}]
      dict set group type $type
      dict set group last $number
      lappend groups $group
      unset -nocomplain related type
      set group ""
    }
  }
  return $groups
}

# output arcs at each input transition
# write_timing_model tabulates each output arc by load alone, timed with no
# transition at the input or clock port, and from the latest arrival alone. A
# parent drives those ports through a real cell: in run f8 the combinational
# arc from apb_psel to apb_pslverr read 5.6 ps faster at SS than the flat block
# with a BUFx2 at the port, and every clock-to-output arc 2 to 4 ps faster. So
# the latest and the earliest delay and slew are found at each input
# transition (the kit's index) and load index point: the latest replace the
# writer's tables, and the earliest go into a copy of each arc, so that a
# parent reads hold from the early path.
# OpenSTA gives a timing group the tables of the first group with the same
# pins, type and condition, so the copy carries an sdf_cond of its own.
# An arc keeps the writer's tables where a transition of it has no path at
# some point. Input transitions and output loads are left at the last point.
proc add_output_arcs {path {transitions {5 10 20 40 80 160 320}}} {
  set started [clock seconds]
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  # load index of each output
  set groups [timing_groups $lines output]
  set indices [dict create]
  foreach group $groups {
    set pin [dict get $group pin]
    foreach line [lrange $lines [dict get $group first] [dict get $group last]] {
      if {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
        set index [lmap value [split $numbers ,] {string trim $value}]
        if {[dict exists $indices $pin] && [dict get $indices $pin] ne $index} {
          error "$pin has arcs on more than one load index"
        }
        dict set indices $pin $index
      }
    }
  }

  # clock edges and their ports
  set clocks [dict create]
  foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    dict set clocks [get_name $clock] [list $rise $fall [lmap source [$clock sources] {get_full_name $source}]]
  }
  set inputs [dict create]
  foreach port [all_inputs] {
    dict set inputs [get_full_name $port] $port
  }
  set ports [dict create]
  foreach port [all_outputs] {
    dict set ports [get_full_name $port] $port
  }
  foreach pin [dict keys $indices] {
    set vertex($pin) [lindex [[sta::find_pin $pin] vertices] 0]
  }

  # outputs that an input reaches without a register
  set through [dict create]
  foreach group $groups {
    if {[dict get $group type] eq "combinational"} {
      dict lappend through [dict get $group related] [dict get $group pin]
    }
  }

  # latest and earliest arrival at each output, input transition and load
  # Clock arcs count from the edge time, as write_timing_model does. Paths from
  # inputs share a tag for each clock edge, so the arcs of an input are timed
  # from that input alone.
  set points [tcl::mathfunc::max {*}[lmap index [dict values $indices] {llength $index}]]
  set transition_point 0
  foreach transition $transitions {
    set_input_transition $transition [all_inputs]
    for {set point 0} {$point < $points} {incr point} {
      set loads [dict create]
      dict for {pin index} $indices {
        if {$point < [llength $index]} {
          dict lappend loads [lindex $index $point] [dict get $ports $pin]
        }
      }
      dict for {load objects} $loads {
        set_load -pin_load $load $objects
      }
      sta::find_timing
      foreach side {min max} {
        dict for {pin index} $indices {
          if {$point >= [llength $index]} continue
          foreach rf {rise fall} {
            set slew($side,$pin,$rf,$transition_point,$point) [sta::time_sta_ui [$vertex($pin) slew $rf $side]]
            set iterator [$vertex($pin) path_iterator $rf $side]
            while {[$iterator has_next]} {
              set found [$iterator next]
              if {![regexp " \[\\^v\]$side (\\S+) (\[\\^v\]) " [$found tag] -> clock edge] || ![dict exists $clocks $clock]} continue
              lassign [dict get $clocks $clock] rise_time fall_time sources
              set from [get_full_name [[$found start_path] pin]]
              if {[dict exists $inputs $from] && $from ni $sources} continue
              set type [expr {$edge eq "^" ? "rising_edge" : "falling_edge"}]
              set delay [sta::time_sta_ui [expr {[$found arrival] - ($edge eq "^" ? $rise_time : $fall_time)}]]
              foreach source $sources {
                set name [join [list $side $pin $source $type $rf $transition_point $point] ,]
                if {![info exists arrival($name)] || ($side eq "min" ? $delay < $arrival($name) : $delay > $arrival($name))} {
                  set arrival($name) $delay
                }
              }
            }
            $iterator finish
          }
        }
        dict for {from outputs} $through {
          foreach rf {rise fall} {
            set ends [find_timing_paths -from [dict get $inputs $from] -${rf}_to [lmap output $outputs {dict get $ports $output}] \
                        -path_delay $side -group_path_count [llength $outputs] -endpoint_path_count 1]
            foreach end $ends {
              set found [$end path]
              set delay [sta::time_sta_ui [expr {[$found arrival] - [[$found start_path] arrival]}]]
              set name [join [list $side [get_full_name [$end pin]] $from combinational $rf $transition_point $point] ,]
              if {![info exists arrival($name)] || ($side eq "min" ? $delay < $arrival($name) : $delay > $arrival($name))} {
                set arrival($name) $delay
              }
            }
          }
        }
      }
    }
    incr transition_point
  }

  # template of the new tables
  set transition_index [join [lmap value $transitions {format %.5f $value}] ,]
  set template [lsearch -regexp $lines {^\s*(type|cell)\s*\(}]
  if {$template < 0} {
    error "$path has no cell"
  }
  set text [lrange $lines 0 [expr {$template - 1}]]
  lappend text "  lu_table_template(template_transition_load) \{" \
    "    variable_1 : input_net_transition;" \
    "    variable_2 : total_output_net_capacitance;" \
    "    index_1(\"$transition_index\");" \
    "    index_2(\"[join [lindex [dict values $indices] 0] ,]\");" \
    "  \}"
  set previous $template

  # each arc with the latest tables, and its copy with the earliest
  set late 0
  set early 0
  set kept {}
  set missing {}
  foreach group $groups {
    dict with group {}
    lappend text {*}[lrange $lines $previous [expr {$first - 1}]]
    set previous [expr {$last + 1}]
    set index [dict get $indices $pin]
    set written {}
    foreach line [lrange $lines $first $last] {
      if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> rf]} {
        lappend written $rf
      }
    }
    foreach side {max min} {
      set tables {}
      foreach rf {rise fall} {
        set delays {}
        set slews {}
        for {set row 0} {$row < [llength $transitions]} {incr row} {
          set delay_row {}
          set slew_row {}
          for {set point 0} {$point < [llength $index]} {incr point} {
            set name [join [list $side $pin $related $type $rf $row $point] ,]
            if {[info exists arrival($name)]} {
              lappend delay_row [format %.5f $arrival($name)]
              lappend slew_row [format %.5f $slew($side,$pin,$rf,$row,$point)]
            }
          }
          if {[llength $delay_row] < [llength $index]} break
          lappend delays "\"[join $delay_row ,]\""
          lappend slews "\"[join $slew_row ,]\""
        }
        if {[llength $delays] < [llength $transitions]} {
          if {$side eq "max" && $rf in $written} {
            set tables {}
            break
          }
          continue
        }
        if {$side eq "max" && $rf ni $written} continue
        foreach table [list cell_$rf ${rf}_transition] rows [list $delays $slews] {
          lappend tables "        $table\(template_transition_load\) \{" \
            "          index_1(\"$transition_index\");" \
            "          index_2(\"[join $index ,]\");" \
            "          values([join $rows ", \\\n                 "]);" \
            "        \}"
        }
      }
      if {$side eq "max"} {
        if {$tables eq ""} {
          lappend kept "$pin from $related"
          lappend text {*}[lrange $lines $first $last]
        } else {
          lappend text "      timing() \{" {*}$attributes {*}$tables "      \}"
          incr late
        }
      } elseif {$tables eq ""} {
        lappend missing "$pin from $related"
      } else {
        lappend text "      timing() \{" "        sdf_cond : \"1'b1\";" {*}$attributes {*}$tables "      \}"
        incr early
      }
    }
  }
  lappend text {*}[lrange $lines $previous end]

  set partial $path.[pid]
  set handle [open $partial w]
  puts -nonewline $handle [join $text \n]
  close $handle
  file rename -force $partial $path
  puts "output arcs: [llength $groups], $late with the latest tables, $early early copies, [expr {[clock seconds] - $started}] s"
  foreach arc $kept {
    puts "  writer's tables kept: $arc"
  }
  foreach arc $missing {
    puts "  no early path: $arc"
  }
}

# setup and hold arcs of the inputs as tables of both transitions
# write_timing_model gives each setup and hold arc a single value, found with
# no transition at the input or at the clock pin, which can put a driven input
# several ps off in hold at SS. The writer runs again at each pair of
# transitions (the kit's index, thinned), and each value becomes a table of the
# input's and the clock pin's transition.
proc add_constraint_tables {path {transitions {5 20 80}}} {
  set started [clock seconds]
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set groups [lmap group [timing_groups $lines input] {
    expr {[regexp {^(setup|hold)_} [dict get $group type]] ? $group : [continue]}
  }]

  # clock ports and data inputs
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend data_ports $port
    }
  }
  set clock_ports [get_ports [lsort -unique $clock_ports]]

  # constraints at each pair of transitions
  set grid $path.grid
  set row 0
  foreach data_transition $transitions {
    set column 0
    foreach clock_transition $transitions {
      set_input_transition $data_transition $data_ports
      set_input_transition $clock_transition $clock_ports
      write_timing_model -library_name grid -cell_name grid $grid
      set handle [open $grid]
      set grid_lines [split [read $handle] \n]
      close $handle
      foreach group [timing_groups $grid_lines input] {
        dict with group {}
        set table ""
        foreach line [lrange $grid_lines $first $last] {
          regexp {^\s*(\w+_constraint)\s*\(} $line -> table
          if {$table ne "" && [regexp {^\s*values\s*\(\s*"([^",]+)"\s*\)} $line -> value]} {
            set constraint($pin,$related,$type,$table,$row,$column) [string trim $value]
            set table ""
          }
        }
      }
      incr column
    }
    incr row
  }
  file delete $grid

  # template of the constraint tables
  set index [join [lmap value $transitions {format %.5f $value}] ,]
  set template [lsearch -regexp $lines {^\s*(type|cell)\s*\(}]
  if {$template < 0} {
    error "$path has no cell"
  }
  set text [lrange $lines 0 [expr {$template - 1}]]
  lappend text "  lu_table_template(template_constraint) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    variable_2 : related_pin_transition;" \
    "    index_1(\"$index\");" \
    "    index_2(\"$index\");" \
    "  \}"
  set previous $template

  # arcs with tables in place of the single values
  set replaced 0
  set kept {}
  set count [llength $transitions]
  foreach group $groups {
    dict with group {}
    lappend text {*}[lrange $lines $previous [expr {$first - 1}]]
    set previous [expr {$last + 1}]
    set tables {}
    foreach line [lrange $lines $first $last] {
      if {[regexp {^\s*(\w+_constraint)\s*\(} $line -> table]} {
        set rows {}
        set complete 1
        for {set row 0} {$row < $count} {incr row} {
          set values {}
          for {set column 0} {$column < $count} {incr column} {
            set name $pin,$related,$type,$table,$row,$column
            if {![info exists constraint($name)]} {
              set complete 0
              break
            }
            lappend values $constraint($name)
          }
          lappend rows "\"[join $values ,]\""
        }
        if {!$complete} {
          set tables {}
          break
        }
        lappend tables "        $table\(template_constraint\) \{" \
          "          index_1(\"$index\");" \
          "          index_2(\"$index\");" \
          "          values([join $rows ", \\\n                 "]);" \
          "        \}"
      }
    }
    if {$tables eq ""} {
      lappend kept "$pin from $related"
      lappend text {*}[lrange $lines $first $last]
      continue
    }
    lappend text "      timing() \{" {*}$attributes {*}$tables "      \}"
    incr replaced
  }
  lappend text {*}[lrange $lines $previous end]

  set partial $path.[pid]
  set handle [open $partial w]
  puts -nonewline $handle [join $text \n]
  close $handle
  file rename -force $partial $path
  puts "constraint tables: $replaced of [llength $groups] input arcs, [llength $kept] kept, [expr {[clock seconds] - $started}] s"
  foreach arc $kept {
    puts "  single value kept: $arc"
  }
}

# groups of a Liberty text as a tree: each item is {line text} or
# {group header children closing}
proc liberty_tree {lines start} {
  set items {}
  set number $start
  while {$number < [llength $lines]} {
    set line [lindex $lines $number]
    set opened [regexp -all {\{} $line]
    set closed [regexp -all {\}} $line]
    if {$closed > $opened} {
      return [list $items $number]
    }
    if {$opened > $closed} {
      if {$opened - $closed != 1} {
        error "line [expr {$number + 1}] opens more than one group: $line"
      }
      lassign [liberty_tree $lines [expr {$number + 1}]] children last
      if {$last >= [llength $lines]} {
        error "the group of line [expr {$number + 1}] is not closed: $line"
      }
      set closing [lindex $lines $last]
      if {[regexp -all {\{} $closing] != 0 || [regexp -all {\}} $closing] != 1} {
        error "line [expr {$last + 1}] closes more than one group: $closing"
      }
      lappend items [list group $line $children $closing]
      set number [expr {$last + 1}]
      continue
    }
    lappend items [list line $line]
    incr number
  }
  return [list $items $number]
}

proc liberty_lines {items} {
  set lines {}
  foreach item $items {
    if {[lindex $item 0] eq "line"} {
      lappend lines [lindex $item 1]
    } else {
      lassign $item kind header children closing
      lappend lines $header {*}[liberty_lines $children] $closing
    }
  }
  return $lines
}

# sort key of a group, or "" for a group that keeps its place
proc liberty_key {item} {
  if {[lindex $item 0] ne "group"} {
    return ""
  }
  set header [lindex $item 1]
  if {[regexp {^\s*timing\s*\(\s*\)} $header]} {
    set fields {}
    foreach attribute {related_pin timing_type timing_sense sdf_cond} {
      set value ""
      foreach child [lindex $item 2] {
        if {[lindex $child 0] eq "line" && [regexp "^\\s*$attribute\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;" [lindex $child 1] -> value]} {
          break
        }
      }
      lappend fields [string trim $value]
    }
    return [list timing {*}$fields [join [liberty_lines [list $item]] \n]]
  }
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $header -> kind name]} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      return [list $kind $base [format %010d [expr {1000000000 - $bit}]]]
    }
    return [list $kind $name ""]
  }
  return ""
}

# Each kind of sorted group is sorted among the places that its kind holds,
# and every other line and group keeps its place.
proc liberty_sorted {items} {
  set items [lmap item $items {
    if {[lindex $item 0] eq "group"} {
      lreplace $item 2 2 [liberty_sorted [lindex $item 2]]
    } else {
      set item
    }
  }]
  set places [dict create]
  set keyed [dict create]
  set index 0
  foreach item $items {
    set key [liberty_key $item]
    if {$key ne ""} {
      dict lappend places [lindex $key 0] $index
      dict lappend keyed [lindex $key 0] [list [lrange $key 1 end] $item]
    }
    incr index
  }
  foreach kind [dict keys $places] {
    set order [lsort -dictionary -index 0 [dict get $keyed $kind]]
    foreach place [dict get $places $kind] entry $order {
      lset items $place [lindex $entry 1]
    }
  }
  return $items
}

# The writer puts the timing groups of a pin in an order that changes from
# one session to the next, for a pin constrained against several clocks, so
# the groups of each pin, the pins and the buses are sorted.
proc canonical_order {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  lassign [liberty_tree $lines 0] items last
  if {$last != [llength $lines]} {
    error "$path: line [expr {$last + 1}] closes a group that is not open"
  }
  set sorted [liberty_lines [liberty_sorted $items]]
  if {[lsort $sorted] ne [lsort $lines]} {
    error "$path: sorting lost or added lines"
  }
  set partial $path.[pid]
  set handle [open $partial w]
  puts -nonewline $handle [join $sorted \n]
  close $handle
  file rename -force $partial $path
}
